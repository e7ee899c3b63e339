# Core reset at each phase of core_clk with a gate closed or with receive traffic, gate-level runs with SDF

RESET_PHASE_DIR ?= $(BUILD)/checks/reset_phase
RESET_PHASE_JOBS ?= 6
# Seconds one sweep may take before it counts as a run that did not finish.
RESET_PHASE_TIMEOUT := 1800
# Give a number of trials for a short run near the enable's arrival at the edge, or an SDF file
# whose entries override the corner's.
RESET_PHASE_TRIALS ?=
RESET_PHASE_OVERLAY ?=
RESET_PHASE_SWEEPS ?= ranging traffic event count_closed count_open settle_high settle_low
RESET_PHASE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95

# gate of each sweep, and the delays that each corner takes from its SDF
RESET_PHASE_GATE_ranging := u_ranging_gate.u_cell
RESET_PHASE_GATE_traffic := u_ranging_gate.u_cell
RESET_PHASE_GATE_event := u_epoch.u_event_gate.u_cell
RESET_PHASE_GATE_count_closed := u_epoch.u_count_gate.u_cell
RESET_PHASE_GATE_count_open := u_epoch.u_count_gate.u_cell
RESET_PHASE_GATE_settle_high := u_ranging_gate.u_cell
RESET_PHASE_GATE_settle_low := u_ranging_gate.u_cell
RESET_PHASE_DELAYS_ss_100C_1v60 := max
RESET_PHASE_DELAYS_ff_n40C_1v95 := min

# The traffic sweep runs at the slow corner only. Every other sweep runs at each corner.
RESET_PHASE_CORNERS_traffic := ss_100C_1v60
RESET_PHASE_RUNS = $(foreach sweep,$(RESET_PHASE_SWEEPS),$(addprefix $(sweep).,$(if $(RESET_PHASE_CORNERS_$(sweep)),\
	$(filter $(RESET_PHASE_CORNERS_$(sweep)),$(RESET_PHASE_CORNERS)),$(RESET_PHASE_CORNERS))))

# The settle sweeps force the core reset synchronizer's assert1 register high or low at the edge where
# its falling D violates its setup or hold, and find it by name, so that added registers leave them
# working. A netlist edit given as RESET_PHASE_NETLIST_EDIT (a sed script) runs on a copy first.
RESET_PHASE_SETTLE := u_core_rst.assert1*
RESET_PHASE_NETLIST_EDIT ?=
RESET_PHASE_NETLIST = $(if $(RESET_PHASE_NETLIST_EDIT),$(RESET_PHASE_DIR)/edited.v,$(ROUTED_NETLIST))

# gates whose enables every sweep holds to their latch's setup and hold window
RESET_PHASE_WATCHED := u_ranging_gate.u_cell u_epoch.u_event_gate.u_cell u_epoch.u_count_gate.u_cell

.PHONY: reset-phase reset-phase-cases

reset-phase: $(SRAM_VIEWS)
	@rm -rf $(RESET_PHASE_DIR)
	@mkdir -p $(RESET_PHASE_DIR)
	@echo "reset-phase: netlist $(ROUTED_NETLIST), layout $(ROUTED_DEF)"
	@if [ -n "$(RESET_PHASE_NETLIST_EDIT)" ]; then \
	  sed -f $(RESET_PHASE_NETLIST_EDIT) $(ROUTED_NETLIST) > $(RESET_PHASE_NETLIST); \
	  cmp -s $(ROUTED_NETLIST) $(RESET_PHASE_NETLIST) && { echo "reset-phase: FAIL: $(RESET_PHASE_NETLIST_EDIT) changed nothing"; exit 1; }; \
	  echo "reset-phase: simulating $(ROUTED_NETLIST) edited by $(RESET_PHASE_NETLIST_EDIT)"; \
	fi
	@started=$$(date +%s); \
	status=0; \
	windows=0; \
	window_trials=0; \
	echo "reset-phase: finding each register's value after core reset in the RTL"; \
	python3 tests/reset_phase/probes.py reference --netlist $(ROUTED_NETLIST) --out $(RESET_PHASE_DIR)/reset_reference_probes.svh || exit 1; \
	printf '%s\n' $(abspath $(RTL_FILES) tests/reset_phase/reset_reference_tb.sv) > $(RESET_PHASE_DIR)/reference.f; \
	(cd $(RESET_PHASE_DIR) && $(RESET_REFERENCE_RUN) -I. -f reference.f --top reset_reference_tb > reference.log 2>&1); \
	grep -q "^RESET REFERENCE DONE" $(RESET_PHASE_DIR)/reference.log || { echo "reset-phase: FAIL: the RTL reference run did not finish"; tail -5 $(RESET_PHASE_DIR)/reference.log; exit 1; }; \
	echo "reset-phase: $$(grep -c '^RESET_VALUE .* [01]$$' $(RESET_PHASE_DIR)/reference.log) register bits have a value after core reset"; \
	echo "reset-phase: writing the SDF of $(RESET_PHASE_CORNERS) from the routed layout"; \
	for corner in $(RESET_PHASE_CORNERS); do \
	  $(CHECK_ENV) CHECK_WORK=$(abspath $(RESET_PHASE_DIR)) CHECK_SDC="$(abspath constraints/func.sdc)" CHECK_CORNER=$$corner \
	    SDF_OUT=$(abspath $(RESET_PHASE_DIR))/twtt.$$corner.sdf GATES_OUT=$(abspath $(RESET_PHASE_DIR))/gates.$$corner.txt \
	    RESET_PHASE_GATES="$(sort $(RESET_PHASE_WATCHED) $(foreach sweep,$(RESET_PHASE_SWEEPS),$(RESET_PHASE_GATE_$(sweep))))" \
	    $(VIEW_EXE) -exit -no_init tests/reset_phase/write_sdf.tcl > $(RESET_PHASE_DIR)/sdf.$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in $(RESET_PHASE_CORNERS); do \
	  grep -E "^reset_phase_sdf: (corner|.*drivers|.*reaches|FAIL)" $(RESET_PHASE_DIR)/sdf.$$corner.log; \
	  [ -s $(RESET_PHASE_DIR)/twtt.$$corner.sdf ] && [ -s $(RESET_PHASE_DIR)/gates.$$corner.txt ] \
	    || { echo "reset-phase: FAIL: no SDF or gate list for $$corner"; exit 1; }; \
	done; \
	echo "reset-phase: running $(words $(RESET_PHASE_RUNS)) sweeps ($(RESET_PHASE_RUNS)), $(RESET_PHASE_JOBS) at a time"; \
	printf '%s\n' $(foreach run,$(RESET_PHASE_RUNS),"$(run) $(RESET_PHASE_GATE_$(basename $(run))) $(RESET_PHASE_DELAYS_$(subst .,,$(suffix $(run))))") \
	  | xargs -P $(RESET_PHASE_JOBS) -n 3 sh -c '\
	    sweep=$${0%%.*}; corner=$${0#*.}; gate=$$1; delays=$$2; run=$(abspath $(RESET_PHASE_DIR))/$$0; mkdir -p $$run; \
	    python3 $(abspath tests/reset_phase/probes.py) gate --netlist $(abspath $(RESET_PHASE_NETLIST)) --gates $$run/../gates.$$corner.txt \
	      --sdf $$run/../twtt.$$corner.sdf $(if $(RESET_PHASE_OVERLAY),--overlay $(abspath $(RESET_PHASE_OVERLAY))) \
	      --gate $$gate $(addprefix --watch ,$(RESET_PHASE_WATCHED)) --delays $$delays \
	      --settle "$(RESET_PHASE_SETTLE)" --reference $$run/../reference.log --out $$run/reset_phase_probes.svh > $$run/probes.log 2>&1; \
	    started=$$(date +%s); \
	    cd $$run && timeout $(RESET_PHASE_TIMEOUT) $(call reset_phase_run,$$delays,../twtt.$$corner.sdf,tchk.txt) \
	      $(if $(RESET_PHASE_OVERLAY),-sdf $$delays:reset_phase_tb.dut=$(abspath $(RESET_PHASE_OVERLAY))) \
	      -I. $(abspath $(RESET_PHASE_NETLIST) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tests/reset_phase/reset_phase_tb.sv) --top reset_phase_tb \
	      +mode=$$sweep +corner=$$corner +table=nets.txt $(if $(RESET_PHASE_TRIALS),+trials=$(RESET_PHASE_TRIALS)) > run.log 2>&1; \
	    echo "simulator exit status $$? after $$(( $$(date +%s) - started )) s" >> run.log'; \
	for entry in $(foreach run,$(RESET_PHASE_RUNS),$(run):$(RESET_PHASE_GATE_$(basename $(run)))); do \
	  name=$${entry%%:*}; gate=$${entry#*:}; sweep=$${name%%.*}; corner=$${name#*.}; run=$(RESET_PHASE_DIR)/$$name; \
	  echo "reset-phase: $$sweep sweep of $$gate at $$corner"; \
	  grep -E "^reset_phase_probes" $$run/probes.log; \
	  grep -E "the enable (follows|does not)|^SUMMARY|^RESET PHASE|^simulator exit" $$run/run.log | sed 's/^/  /'; \
	  windows=$$((windows + $$(grep -cE '^RESET PHASE WINDOW (TRIAL|BETWEEN TRIALS):' $$run/run.log))); \
	  window_trials=$$((window_trials + $$(sed -n -E 's/^RESET PHASE WINDOW TRIAL: .*, trial ([0-9]+),.*/\1/p' $$run/run.log | sort -u | wc -l))); \
	  if { $(call reset_phase_sdf_check,$$run/run.log,$(RESET_PHASE_DIR)/twtt.$$corner.sdf); }; then \
	    echo "  SDF read in full"; \
	  else \
	    echo "  FAIL: the SDF was not read in full:"; grep -m1 '^\[sdf\]' $$run/run.log | cut -c1-400 | sed 's/^/  /'; status=1; \
	  fi; \
	  for watched in $(RESET_PHASE_WATCHED); do \
	    rows=$$($(call reset_phase_tchk_rows,$$watched,$$run/tchk.txt)); \
	    named=$$(sed -n -E "s/^SUMMARY .*: enable changes inside the window at $$watched ([0-9]+)$$/\1/p" $$run/run.log); \
	    echo "  simulator timing check rows on $$watched: $$rows, enable changes in its window that the testbench named: $${named:-none}"; \
	    if [ -z "$$named" ] || [ $$rows -gt $$named ]; then \
	      echo "  FAIL: the simulator reports timing check rows on $$watched that the testbench did not name"; status=1; \
	    fi; \
	  done; \
	  echo "  simulator timing check rows in the whole run: $$(($$(wc -l < $$run/tchk.txt) - 1))"; \
	  case $$sweep in settle_*) \
	    settle=$$(sed -n -E 's/^reset_phase_probes: settle register ([^,]+), .*/\1/p' $$run/probes.log); \
	    rows=$$($(call reset_phase_tchk_rows,$$settle,$$run/tchk.txt)); \
	    forced=$$(sed -n -E 's/^SUMMARY .* resolved (high|low) at its violating edge in ([0-9]+) trials.*/\2/p' $$run/run.log); \
	    echo "  simulator timing check rows on $$settle: $$rows, trials that forced its resolution: $${forced:-none}"; \
	    if [ -z "$$settle" ] || [ -z "$$forced" ] || [ $$forced -eq 0 ] || [ $$rows -ne $$forced ]; then \
	      echo "  FAIL: the forced trials and the simulator's timing checks on the settle register differ"; status=1; \
	    fi;; \
	  esac; \
	  grep -q "^RESET PHASE PASS" $$run/run.log && grep -q "^simulator exit status 0 " $$run/run.log || status=1; \
	done; \
	echo "reset-phase: $$(( $$(date +%s) - started )) s in all"; \
	echo "reset-phase: $$windows enable changes inside a latch window, in $$window_trials trials of all sweeps and between them"; \
	[ $$windows -eq 0 ] || grep -hE "^RESET PHASE WINDOW (TRIAL|BETWEEN TRIALS):" $(foreach run,$(RESET_PHASE_RUNS),$(RESET_PHASE_DIR)/$(run)/run.log) \
	  | sed -E 's/^RESET PHASE WINDOW (TRIAL|BETWEEN TRIALS): /reset-phase: window: /'; \
	if [ $$status -eq 0 ]; then echo "RESET PHASE PASS"; else echo "RESET PHASE FAIL"; fi; \
	exit $$status

RESET_PHASE_CASES_DIR := $(BUILD)/checks/reset_phase_cases
RESET_PHASE_CASE_TRIALS := 3

# Show the check failing for each reason that it stands for: a gate whose output rises late and falls
# early, which gives a short pulse on every edge that it passes, a setup limit of 12 ns on the
# ranging and event gates' enables, which puts every change of those enables inside the latch window,
# and a clocked reset that samples stage2 without assert1, which with assert1 forced high asserts it
# an edge early.
# Each case passes only if the check fails and its findings are of the case's own kind.
reset-phase-cases:
	@mkdir -p $(RESET_PHASE_CASES_DIR)
	@echo "reset-phase-cases: short gate pulse, must fail on short pulses"
	@$(MAKE) --no-print-directory reset-phase RESET_PHASE_SWEEPS=ranging RESET_PHASE_CORNERS=ss_100C_1v60 \
	    RESET_PHASE_TRIALS=$(RESET_PHASE_CASE_TRIALS) RESET_PHASE_OVERLAY=tests/cases/reset_phase/short_pulse.sdf \
	    RESET_PHASE_DIR=$(RESET_PHASE_CASES_DIR)/short_pulse > $(RESET_PHASE_CASES_DIR)/short_pulse.log 2>&1; \
	  status=$$?; \
	  grep -E "^ *RESET PHASE (PASS|FAIL):" $(RESET_PHASE_CASES_DIR)/short_pulse.log; \
	  if [ $$status -eq 0 ]; then \
	    echo "reset-phase-cases: FAIL: the short pulse case passed"; exit 1; \
	  elif ! grep -qE "^ *RESET PHASE FAIL: .* short pulses ([1-9][0-9]* on nets|[0-9]+ on nets and [1-9])" $(RESET_PHASE_CASES_DIR)/short_pulse.log; then \
	    echo "reset-phase-cases: FAIL: the short pulse case failed without a short pulse"; exit 1; \
	  else \
	    echo "reset-phase-cases: PASS: the short pulse case failed on short pulses"; \
	  fi
	@echo "reset-phase-cases: wide latch window, must fail on enable changes in a latch window alone, in every trial"
	@$(MAKE) --no-print-directory reset-phase RESET_PHASE_SWEEPS=ranging RESET_PHASE_CORNERS=ss_100C_1v60 \
	    RESET_PHASE_TRIALS=$(RESET_PHASE_CASE_TRIALS) RESET_PHASE_OVERLAY=tests/cases/reset_phase/wide_window.sdf \
	    RESET_PHASE_DIR=$(RESET_PHASE_CASES_DIR)/window > $(RESET_PHASE_CASES_DIR)/window.log 2>&1; \
	  status=$$?; \
	  grep -E "^reset_phase_probes: .* from wide_window.sdf|simulator timing check rows on|^ *RESET PHASE (PASS|FAIL):" $(RESET_PHASE_CASES_DIR)/window.log; \
	  if [ $$status -eq 0 ]; then \
	    echo "reset-phase-cases: FAIL: the window case passed"; exit 1; \
	  elif ! grep -qE "^ *RESET PHASE FAIL: .* findings: windows [1-9][0-9]* in $(RESET_PHASE_CASE_TRIALS) trials and [0-9]+ between trials, short pulses 0 on nets and 0 at clock pins, registers off 0, words changed 0, unknown 0, write faults 0, bus errors 0$$" \
	      $(RESET_PHASE_CASES_DIR)/window.log || grep -qE "^ *FAIL: |^reset-phase: FAIL" $(RESET_PHASE_CASES_DIR)/window.log; then \
	    echo "reset-phase-cases: FAIL: the window case failed for another reason than enable changes in a latch window, or not in every trial"; exit 1; \
	  else \
	    echo "reset-phase-cases: PASS: the window case failed on $$(grep -c '^reset-phase: window:' $(RESET_PHASE_CASES_DIR)/window.log) enable changes in a latch window"; \
	  fi
	@echo "reset-phase-cases: one-stage assertion, must fail on the clocked reset's edge alone with assert1 forced high"
	@$(MAKE) --no-print-directory reset-phase RESET_PHASE_SWEEPS=settle_high RESET_PHASE_CORNERS=ss_100C_1v60 \
	    RESET_PHASE_TRIALS=$(RESET_PHASE_CASE_TRIALS) RESET_PHASE_NETLIST_EDIT=tests/cases/reset_phase/one_stage_assert.sed \
	    RESET_PHASE_DIR=$(RESET_PHASE_CASES_DIR)/one_stage > $(RESET_PHASE_CASES_DIR)/one_stage.log 2>&1; \
	  status=$$?; \
	  grep -E "^reset-phase: simulating|fell at edge|^ *RESET PHASE (PASS|FAIL):" $(RESET_PHASE_CASES_DIR)/one_stage.log; \
	  if [ $$status -eq 0 ]; then \
	    echo "reset-phase-cases: FAIL: the one-stage case passed"; exit 1; \
	  elif ! grep -qE "^ *RESET PHASE FAIL: .* findings: windows 0 in 0 trials and 0 between trials, short pulses 0 on nets and 0 at clock pins, registers off 0, words changed 0, unknown 0, write faults 0, bus errors 0, unforced 0, clocked reset edge [1-9][0-9]*, first epoch 0$$" \
	      $(RESET_PHASE_CASES_DIR)/one_stage.log || grep -qE "^ *FAIL: |^reset-phase: FAIL" $(RESET_PHASE_CASES_DIR)/one_stage.log; then \
	    echo "reset-phase-cases: FAIL: the one-stage case failed for another reason than the clocked reset's edge"; exit 1; \
	  else \
	    echo "reset-phase-cases: PASS: the one-stage case failed on the clocked reset's edge"; \
	  fi
