# Capture test of the tap upper gates

.PHONY: capture-faults

# Force each upper gate's enable stuck at 0 and at 1 in a capture of the routed netlist, and count the
# faults that change the captured state. CAPTURE_EXPECT says whether every fault or none must do so.
# The simulator slows with every force it has released, so the gates are shared out between short runs.
CAPTURE_EXPECT ?= detected
CAPTURE_GATES_PER_RUN ?= 4
CAPTURE_JOBS ?= 2
CAPTURE_DIR = $(CHECKS)/capture
CAPTURE_GATES = $(shell echo $$((2 * $(NUM_TAPS))))
capture-faults:
	@mkdir -p $(CAPTURE_DIR)
	@start=$$(date +%s); \
	case "$(CAPTURE_EXPECT)" in detected|undetected) ;; \
	  *) echo "CAPTURE FAIL: CAPTURE_EXPECT is '$(CAPTURE_EXPECT)', not detected or undetected"; exit 1 ;; esac; \
	lengths=$$(sed -n -E 's/^Scan: chain ([0-9]+) has ([0-9]+) flops.*/+chain\1=\2/p' $(SCAN_LENGTHS) | tr '\n' ' '); \
	echo "capture-faults: $(ROUTED_NETLIST), expecting $(CAPTURE_EXPECT)"; \
	echo "capture-faults: chain lengths from $(SCAN_LENGTHS):" $$lengths; \
	[ -n "$$lengths" ] || { echo "CAPTURE FAIL: no chain lengths in $(SCAN_LENGTHS)"; exit 1; }; \
	rm -f $(CAPTURE_DIR)/capture_faults.svh $(CAPTURE_DIR)/capture_patterns.mem $(CAPTURE_DIR)/*.log; \
	python3 tests/rr5_capture/capture_setup.py --netlist $(ROUTED_NETLIST) --lengths $(SCAN_LENGTHS) \
	  --taps $(NUM_TAPS) --out $(CAPTURE_DIR) || exit 1; \
	echo "capture-faults: $(CAPTURE_GATES) gates, $(CAPTURE_GATES_PER_RUN) a run, $(CAPTURE_JOBS) runs at a time, logs in $(CAPTURE_DIR)"; \
	cd $(CAPTURE_DIR) && seq 0 $(CAPTURE_GATES_PER_RUN) $$(($(CAPTURE_GATES) - 1)) | xargs -P $(CAPTURE_JOBS) -I GATE sh -c \
	  '$(CAPTURE_RUN) '"$$lengths"' +first_gate=GATE +gates=$(CAPTURE_GATES_PER_RUN) > run_GATE.log 2>&1; \
	   echo "simulator exit status $$?" >> run_GATE.log; \
	   grep -E "^capture: gates|^CAPTURE FAIL" run_GATE.log || echo "capture: run from gate GATE did not finish"'; \
	python3 $(abspath tests/rr5_capture/capture_summary.py) --expect $(CAPTURE_EXPECT) --faults $$((2 * $(CAPTURE_GATES))) \
	  run_*.log > capture.log; \
	status=$$?; \
	echo "capture-faults: $$(($$(date +%s) - start)) s"; \
	cat capture.log; \
	exit $$status
