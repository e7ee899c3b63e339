# Tools of the flow

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) $(abspath tools/synth.tcl)
SYNTH_LOG_NAME = gatesyn.log

# place and route, which takes the flow's OpenROAD scripts
PNR_EXE ?= $(shell command -v laypnr)

# pictures, which the place-and-route tool does not draw
VIEW_EXE ?= $(shell command -v openroad)

# Prove the synthesized netlist equal to the RTL. The checker refuses paths through links and inputs
# in its own folder, so it runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_LIBS = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(SRAM_VIEWS))

equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -G NUM_TAPS=$(NUM_TAPS) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/out/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))|" \
	  tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > out/stdout.txt 2>&1 || { tail -3 out/stdout.txt; exit 1; }
	@grep -o "Verdict: [A-Z-]*" $(EQUIV_DIR)/out/stdout.txt

# Simulator runs of the own checks, in four states with the kit's cell and SRAM models. Each run
# takes one simulation thread, because the two power windows run side by side.
SIM_EXE ?= poppy
SIM_MODELS = --threads 1 --build-threads 2 -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(foreach model,$(SRAM_MODELS),-v $(model))
XCHECK_FILES ?= $(RTL_FILES)
WORKLOAD_FILES = $(RTL_FILES) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/twtt_tb.sv

# Check that no control output is unknown after the resets.
xcheck:
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(XCHECK_FILES) tb/xcheck_tb.sv) > $(BUILD)/checks/xcheck.f
	@echo "xcheck: $(words $(XCHECK_FILES)) design files, four-state simulation"
	@cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -f xcheck.f --top xcheck_tb --seed 1 > xcheck.log 2>&1; \
	  status=$$?; grep -E "^xcheck:|unknown output|^FIGURE|^XCHECK" xcheck.log; \
	  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" xcheck.log

# Run the workload on the RTL for the times of its windows. The log is kept whatever the bench's
# verdict, which the power check prints.
$(BUILD)/checks/workload.log: $(WORKLOAD_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(WORKLOAD_FILES)) > $(@D)/workload.f
	cd $(@D) && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f workload.f --top twtt_tb --seed 1 \
	  +test=workload +period_ns=$(CORE_PERIOD_NS) > workload.log.new 2>&1 || echo "simulator exit status $$?" >> workload.log.new
	mv $@.new $@

# Gate-level runs of the routed netlist, from X and without specify blocks. The simulator is
# event-driven, so a zero-delay clock tree delivers every edge before any flop takes new data.
GATE_RUN = $(SIM_EXE) sim -nospecify $(SIM_MODELS) --seed 1
SCAN_RUN = $(GATE_RUN) $(abspath $(ROUTED_NETLIST) tb/scan_shift_tb.sv) --top scan_shift_tb
ACTIVITY_RUN = $(GATE_RUN) -I$(abspath tb) $(abspath $(ROUTED_NETLIST) $(filter tb/%,$(WORKLOAD_FILES)) tb/activity_tb.sv) \
	--top activity_tb +test=workload +period_ns=$(CORE_PERIOD_NS)

# Count the correlator taps' upper-bit edges over the workload for each split of the accumulators,
# and the edges that their gates passed, from a wrapper around the testbench. The full-load window
# of the power check gives the share of cycles with a live sample.
CARRY_PROBE_FILES = $(RTL_FILES) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/twtt_tb.sv tests/corr_tap/carry_probe_tb.sv
carry-probe: $(BUILD)/checks/workload.log
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(CARRY_PROBE_FILES)) > $(BUILD)/checks/carry_probe.f
	@$(call power_windows,carry-probe); \
	echo "carry-probe: workload run, full-load window from $$load_from to $$load_to ns"; \
	cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f carry_probe.f --top carry_probe_tb --seed 1 \
	  +test=workload +period_ns=$(CORE_PERIOD_NS) +window_from_ns=$$load_from +window_to_ns=$$load_to > carry_probe.log 2>&1; \
	  status=$$?; grep -E "^carry probe:|CARRY PROBE|BENCH" carry_probe.log; \
	  [ $$status -eq 0 ] && grep -q "^CARRY PROBE DONE" carry_probe.log

# Count the ranging gate's open cycles in the idle epochs of the idle_gate run, from a wrapper around
# the testbench, because the sign-off testbench stays at the ports.
GATE_PROBE_RTL ?= $(RTL_FILES)
GATE_PROBE_FILES = $(GATE_PROBE_RTL) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/twtt_tb.sv tb/gate_probe_tb.sv
gate-probe:
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(GATE_PROBE_FILES)) > $(BUILD)/checks/gate_probe.f
	@echo "gate-probe: idle_gate run with the gate's enable counted in idle epochs"
	@cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f gate_probe.f --top gate_probe_tb --seed 1 \
	  +test=idle_gate +period_ns=$(CORE_PERIOD_NS) > gate_probe.log 2>&1; \
	  status=$$?; grep -E "gate probe:|GATE PROBE|BENCH|Error|error" gate_probe.log | head -20; \
	  [ $$status -eq 0 ] && grep -q "^GATE PROBE DONE" gate_probe.log && ! grep -q "ranging gate open" gate_probe.log

# Run the workload on the RTL from the wrapper of sram-edges, which dumps only the macro clocks,
# their chip selects, the SRAM wrappers' clocks and resets, and the epoch strobe.
SRAM_EDGES_RUN = $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f sram_edges.f --top sram_edges_tb --seed 1 \
	+test=workload +period_ns=$(CORE_PERIOD_NS)

# Watch each macro's latched port 0 select over the idle_gate run, from a wrapper around the testbench,
# and fail when a macro keeps a select latched for more than a cycle with its clock stopped.
REVIEW_SRAM_HOLD_RTL ?= $(RTL_FILES)
REVIEW_SRAM_HOLD_FILES = $(REVIEW_SRAM_HOLD_RTL) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/twtt_tb.sv tb/review_sram_hold_tb.sv
review-sram-hold:
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(REVIEW_SRAM_HOLD_FILES)) > $(BUILD)/checks/review_sram_hold.f
	@echo "review-sram-hold: idle_gate run with each macro's latched select watched"
	@cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f review_sram_hold.f --top review_sram_hold_tb --seed 1 \
	  +test=idle_gate +period_ns=$(CORE_PERIOD_NS) > review_sram_hold.log 2>&1; \
	  status=$$?; grep -E "sram hold|SRAM HOLD" review_sram_hold.log; \
	  [ $$status -eq 0 ] && grep -q "^SRAM HOLD PASS" review_sram_hold.log

# Assert core reset at random phases of core_clk, with the clock running, and stopped before the
# reset and started in it or after it, and fail on a gate enable that changes between core_clk edges.
REVIEW_GATE_RESET_RTL ?= $(RTL_FILES)
REVIEW_GATE_RESET_FILES = $(REVIEW_GATE_RESET_RTL) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tests/review/gate_reset_edges_tb.sv
review-gate-reset-edges:
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(REVIEW_GATE_RESET_FILES)) > $(BUILD)/checks/gate_reset_edges.f
	@echo "review-gate-reset-edges: $(words $(REVIEW_GATE_RESET_RTL)) design files"
	@cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f gate_reset_edges.f --top gate_reset_edges_tb --seed 1 \
	  > gate_reset_edges.log 2>&1; \
	  status=$$?; grep -E "^gate_reset_edges: (FAIL|[0-9]+ core resets)|GATE RESET EDGES" gate_reset_edges.log | head -20; \
	  [ $$status -eq 0 ] && grep -q "^GATE RESET EDGES PASS" gate_reset_edges.log

# Reset the core with core_clk stopped from before the assertion until after the release, and with it
# running, and fail when the first epoch is not at the third edge, lb_adc_en rises, the filter keeps its
# phase or no edge sees the gate reset.
REVIEW_STOPPED_CLOCK_RTL ?= $(RTL_FILES)
REVIEW_STOPPED_CLOCK_FILES = $(REVIEW_STOPPED_CLOCK_RTL) tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tests/review/stopped_clock_reset_tb.sv
review-stopped-clock-reset:
	@mkdir -p $(BUILD)/checks
	@printf '%s\n' $(abspath $(REVIEW_STOPPED_CLOCK_FILES)) > $(BUILD)/checks/stopped_clock_reset.f
	@echo "review-stopped-clock-reset: $(words $(REVIEW_STOPPED_CLOCK_RTL)) design files"
	@cd $(BUILD)/checks && $(SIM_EXE) sim $(SIM_MODELS) -I$(abspath tb) -f stopped_clock_reset.f --top stopped_clock_reset_tb --seed 1 \
	  > stopped_clock_reset.log 2>&1; \
	  status=$$?; grep -E "^stopped_clock_reset: (FAIL|[0-9]+ core resets)" stopped_clock_reset.log | head -20; \
	  grep -E "^stopped_clock_reset: trial" stopped_clock_reset.log | tail -1; grep -E "STOPPED CLOCK RESET" stopped_clock_reset.log; \
	  [ $$status -eq 0 ] && grep -q "^STOPPED CLOCK RESET PASS" stopped_clock_reset.log

# Start the core reset synchronizer alone from each power-up value of its registers without reset, with
# core_clk stopped through the reset and running through it, and fail on an edge at which stage2 rises
# while hold falls. REVIEW_POWER_UP_PATCH applies a patch to a copy of the wrapper first.
.PHONY: review-power-up-release review-stage2-fall
REVIEW_POWER_UP_PATCH ?=
review-power-up-release:
	@mkdir -p $(BUILD)/checks/power_up_release
	@src=$(abspath rtl/core_reset.sv); \
	if [ -n "$(REVIEW_POWER_UP_PATCH)" ]; then \
	  patch -s -r - -o - rtl/core_reset.sv $(REVIEW_POWER_UP_PATCH) > $(BUILD)/checks/power_up_release/core_reset.sv || exit 1; \
	  src=$(abspath $(BUILD))/checks/power_up_release/core_reset.sv; \
	  echo "review-power-up-release: core_reset patched with $(REVIEW_POWER_UP_PATCH)"; \
	fi; \
	cd $(BUILD)/checks/power_up_release && $(SIM_EXE) sim --threads 1 $$src $(abspath tests/review/power_up_release_tb.sv) \
	  --top power_up_release_tb --seed 1 > power_up_release.log 2>&1; \
	status=$$?; grep -E "^power_up_release: (FAIL|trial 16)|POWER UP RELEASE" power_up_release.log; \
	[ $$status -eq 0 ] && grep -q "^POWER UP RELEASE PASS" power_up_release.log

# Run reset tests at the ports with the second stage of every reset synchronizer watched, and fail on
# a fall with its clear input high, which the functional constraints' false path on those falls
# excludes. With REVIEW_STAGE2_ARGS="-f $(abspath tests/cases/review/stage2_fall_bad.f)" the bench
# also watches the clocked reset's synchronizer in hclk, whose output falls at its clock edge, and
# must fail.
REVIEW_STAGE2_TESTS ?= together core_bus
REVIEW_STAGE2_ARGS ?=
review-stage2-fall:
	@mkdir -p $(BUILD)/checks/stage2_fall
	@printf '%s\n' $(abspath $(RTL_FILES) $(RESET_BUS_BENCH) tests/review/stage2_fall_tb.sv) > $(BUILD)/checks/stage2_fall/files.f
	@echo "review-stage2-fall: tests $(REVIEW_STAGE2_TESTS) $(REVIEW_STAGE2_ARGS)"
	@status=0; \
	for test in $(REVIEW_STAGE2_TESTS); do \
	  log=$(abspath $(BUILD))/checks/stage2_fall/$$test.log; \
	  ( cd $(BUILD)/checks/stage2_fall && timeout $(RESET_BUS_TIMEOUT) $(RESET_BUS_RUN) $(REVIEW_STAGE2_ARGS) -f files.f \
	    --top stage2_fall_tb --seed 1 +test=$$test +seed=1 > $$log 2>&1 ) || status=1; \
	  grep -E "^stage2_fall: |^STAGE2 FALL|^RESET BUS" $$log | head -12; \
	  grep -q "^STAGE2 FALL PASS" $$log || status=1; \
	done; \
	exit $$status

# Gate-level capture runs of the tap upper gates' faults, which include the tasks that the setup
# script writes into the run folder
CAPTURE_RUN = $(GATE_RUN) -I$(abspath $(CAPTURE_DIR)) $(abspath $(ROUTED_NETLIST) tests/rr5_capture/capture_tb.sv) --top capture_tb

# Gate-level runs of the reset phase check, with SDF and the kit's timing models (specify blocks, no
# -DFUNCTIONAL). Negative timing checks act, as the Liberty gives the gate's enable a negative hold.
# Violations are reported, not turned into unknowns, because the crossings' first flops violate by
# design. The macros are timed at their pins, as their models have no specify block.
RESET_PHASE_MODELS = --threads 1 --build-threads 1 -neg_tchk -sdf_macro $(subst $(eval) ,$(comma),$(SRAM_NAMES)) \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach model,$(SRAM_MODELS),-v $(model))
reset_phase_run = $(SIM_EXE) sim $(RESET_PHASE_MODELS) -sdf $(1):reset_phase_tb.dut=$(2) -tchk_report $(3) --seed 1

# RTL run that gives every register its value after core reset
RESET_REFERENCE_RUN = $(SIM_EXE) sim $(SIM_MODELS) --seed 1

# Check the simulator's SDF summary in a run log: every cell and arc matched and applied, nothing
# skipped or unparsed, every macro matched. The only wires left unresolved may be those to antenna
# diodes, whose model has no input delay, so their count must equal the SDF's diode wires.
reset_phase_sdf_check = line=$$(grep -m1 '^\[sdf\]' $(1)); \
	diodes=$$(grep -c '\.DIODE ' $(2)); \
	echo "$$line" | grep -qE 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\)' \
	&& echo "$$line" | grep -qE 'IOPATH ([0-9]+) \(\1 applied\)' \
	&& echo "$$line" | grep -qE 'TIMINGCHECK ([0-9]+) \(\1 applied\)' \
	&& echo "$$line" | grep -qE 'skipped constructs 0; parse errors 0' \
	&& echo "$$line" | grep -qE 'macro shells: ([0-9]+)/\1 matched' \
	&& echo "$$line" | grep -qE "applied, $$diodes unresolved\)"

# Count the simulator's timing check rows on one instance of the design.
reset_phase_tchk_rows = awk -F'\t' -v instance="reset_phase_tb.dut.$(1)" '$$2 == instance' $(2) | wc -l

# Runs of the reset tests at the ports (tests/reset_bus), one simulation thread each: the RTL in four
# states, or from a random two-state start of the design, and the routed netlist with SDF and the
# kit's timing models, as the reset phase check runs it.
RESET_BUS_RUN = $(SIM_EXE) sim --threads 1 --build-threads 1 -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach model,$(SRAM_MODELS),-v $(model))
reset_bus_random = --two-state=random:$(1) --two-state-module $(DESIGN)
reset_bus_gate_run = $(SIM_EXE) sim $(RESET_PHASE_MODELS) -sdf $(1):reset_bus_tb.dut=$(2) -tchk_report $(3)

# Compare the filter with the reference model over random runs and over runs with aborted updates,
# core resets inside a run and back-to-back starts. Show the comparison failing on an expectation
# that is off by one, and on bad filters that only the added runs reach.
.PHONY: kalman-unit kalman-unit-cases
KALMAN_UNIT_DIR = $(abspath $(BUILD))/kalman_unit
KALMAN_UNIT_RUNS ?= 20000
KALMAN_UNIT_ORDER_RUNS ?= 10000
KALMAN_UNIT_SEED ?= 1
KALMAN_UNIT_FILES = rtl/twtt_pkg.sv rtl/core_reset.sv rtl/kalman_adder.sv rtl/kalman_mac.sv rtl/kalman_divider.sv \
	rtl/kalman_ring.sv
KALMAN_UNIT_CASES = zero_variance_gain first_run_gap pair_dropped_at_solution

# Run $(1) with the generator's options $(2) on the filter source $(3).
kalman_unit_run = mkdir -p $(KALMAN_UNIT_DIR) && \
	/usr/bin/python3 -m tests.kalman_unit.generate $(KALMAN_UNIT_DIR)/$(1).txt $(KALMAN_UNIT_RUNS) $(KALMAN_UNIT_SEED) $(2) && \
	printf '%s\n' $(abspath $(KALMAN_UNIT_FILES) $(3) tests/kalman_unit/kalman_unit_tb.sv) > $(KALMAN_UNIT_DIR)/$(1).f && \
	(cd $(KALMAN_UNIT_DIR) && $(SIM_EXE) sim --threads 1 --build-threads 2 -f $(1).f --top kalman_unit_tb --seed 1 \
	  +runs=$(1).txt > $(1).log 2>&1; echo "simulator exit status $$?" >> $(1).log); \
	grep -E "^kalman-unit: (run|[0-9]+ runs compared|[0-9]+ aborted|[0-9]+ starts|the unit|longest)" $(KALMAN_UNIT_DIR)/$(1).log | head -8

kalman-unit:
	@$(call kalman_unit_run,runs,--order-runs $(KALMAN_UNIT_ORDER_RUNS),rtl/kalman.sv)
	@grep -q "^simulator exit status 0" $(KALMAN_UNIT_DIR)/runs.log && grep -q "^BENCH PASS" $(KALMAN_UNIT_DIR)/runs.log \
	  && echo "KALMAN UNIT PASS" || { echo "KALMAN UNIT FAIL"; exit 1; }

kalman-unit-cases:
	@$(call kalman_unit_run,corrupt,--order-runs $(KALMAN_UNIT_ORDER_RUNS) --corrupt 1000,rtl/kalman.sv)
	@if grep -q "^BENCH FAIL" $(KALMAN_UNIT_DIR)/corrupt.log && grep -q "run 1000 .*KF_P_OO" $(KALMAN_UNIT_DIR)/corrupt.log; then \
	  echo "kalman-unit-cases: the expectation off by one in run 1000 is reported, as it must be"; \
	else echo "kalman-unit-cases: FAIL: the expectation off by one was not reported"; exit 1; fi
	@for name in $(KALMAN_UNIT_CASES); do \
	  echo "kalman-unit-cases: $$name on the random runs alone and with the added runs"; \
	  sed -f tests/cases/kalman_unit/$$name.sed rtl/kalman.sv > $(KALMAN_UNIT_DIR)/$$name.sv; \
	  if cmp -s rtl/kalman.sv $(KALMAN_UNIT_DIR)/$$name.sv; then echo "kalman-unit-cases: FAIL: $$name.sed changes nothing"; exit 1; fi; \
	  { $(call kalman_unit_run,$$name.random,,$(KALMAN_UNIT_DIR)/$$name.sv); } > /dev/null; \
	  { $(call kalman_unit_run,$$name.all,--order-runs $(KALMAN_UNIT_ORDER_RUNS),$(KALMAN_UNIT_DIR)/$$name.sv); } > /dev/null; \
	  if ! grep -q "^BENCH PASS" $(KALMAN_UNIT_DIR)/$$name.random.log; then \
	    echo "kalman-unit-cases: FAIL: $$name does not pass the random runs"; exit 1; fi; \
	  if grep -q "^BENCH FAIL" $(KALMAN_UNIT_DIR)/$$name.all.log && grep -qE "^kalman-unit: run [0-9]+ \(epoch" $(KALMAN_UNIT_DIR)/$$name.all.log; then \
	    echo "kalman-unit-cases: $$name passes the random runs and is reported on the added ones, as it must be"; \
	    grep -m 1 -E "^kalman-unit: run [0-9]+ \(epoch" $(KALMAN_UNIT_DIR)/$$name.all.log; \
	  else echo "kalman-unit-cases: FAIL: $$name is not reported on the added runs"; exit 1; fi; \
	done

# Slew restart, filter variance and load gap runs at the ports (tb/slew_filter_tb.sv), with the design
# at 32 taps, and at 64 for the slew run. Each run's log stays in $(SLEW_FILTER_DIR)/runs. The SRAM
# models are copies with VERBOSE cleared, because the kit's models print a line for every access.
.PHONY: slew-filter
SLEW_FILTER_DIR ?= $(abspath $(BUILD))/slew_filter
SLEW_FILTER_RTL ?= $(RTL_FILES)
SLEW_FILTER_BENCH = tb/twtt_tb_pkg.sv tb/adc_source.sv tb/ahb_master.sv tb/slew_filter_tb.sv
SLEW_FILTER_RUNS ?= slew_restart:32 filter_p0:32 load_gap:32 slew_restart:64
SLEW_FILTER_JOBS ?= 4
SLEW_FILTER_TIMEOUT := 300

slew-filter:
	@rm -rf $(SLEW_FILTER_DIR)/runs
	@mkdir -p $(SLEW_FILTER_DIR)/models $(SLEW_FILTER_DIR)/runs
	@for name in $(SRAM_NAMES); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$name.v > $(SLEW_FILTER_DIR)/models/$$name.v; \
	done
	@printf '%s\n' $(abspath $(SLEW_FILTER_RTL) $(SLEW_FILTER_BENCH)) > $(SLEW_FILTER_DIR)/files.f
	@echo "slew-filter: $(words $(SLEW_FILTER_RUNS)) runs, $(SLEW_FILTER_JOBS) at a time"
	@started=$$(date +%s); \
	printf '%s\n' $(subst :, ,$(SLEW_FILTER_RUNS)) | xargs -P $(SLEW_FILTER_JOBS) -n 2 sh -c '\
	  test=$$0; taps=$$1; log=$(SLEW_FILTER_DIR)/runs/$$test.taps$$taps.log; began=$$(date +%s); \
	  mkdir -p $(SLEW_FILTER_DIR)/work/$$test.taps$$taps; cd $(SLEW_FILTER_DIR)/work/$$test.taps$$taps; \
	  timeout $(SLEW_FILTER_TIMEOUT) $(SIM_EXE) sim --threads 1 --build-threads 2 -DFUNCTIONAL -DUNIT_DELAY= \
	    -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(foreach name,$(SRAM_NAMES),-v $(SLEW_FILTER_DIR)/models/$(name).v) \
	    -f $(SLEW_FILTER_DIR)/files.f --top slew_filter_tb -G NUM_TAPS=$$taps --seed 1 \
	    +test=$$test +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  echo "simulator exit status $$? after $$(( $$(date +%s) - began )) s" >> $$log'; \
	status=0; \
	for run in $(SLEW_FILTER_RUNS); do \
	  test=$${run%%:*}; taps=$${run#*:}; log=$(SLEW_FILTER_DIR)/runs/$$test.taps$$taps.log; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $$log | tail -1); \
	  echo "slew-filter: $$test at $$taps taps: $${verdict:-no verdict, the run did not finish}; $$(grep -h "^simulator exit status" $$log || echo "not run")"; \
	  grep -m4 "ERROR" $$log | sed 's/^/  /'; \
	  { [ "$$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log && grep -q "^simulator exit status 0 " $$log; } || status=1; \
	done; \
	echo "slew-filter: $$(( $$(date +%s) - started )) s of runs"; \
	if [ $$status -eq 0 ]; then echo "SLEW FILTER PASS"; else echo "SLEW FILTER FAIL"; fi; \
	exit $$status
