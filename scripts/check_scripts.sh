#!/usr/bin/env bash
# Own checks on bad and real inputs

make_command=$1
logs=$2
mkdir -p "$logs"
passed=0
failed=0

# Run one make target that must fail on its bad input and print the expected miss.
expect_miss() {
  local name=$1 pattern=$2
  shift 2
  echo "check-scripts: $name on its bad input must fail"
  if $make_command "$@" > "$logs/$name.bad.log" 2>&1; then
    echo "check-scripts: MISS $name passed on its bad input"
    failed=$((failed + 1))
  elif grep -E -m 3 "$pattern" "$logs/$name.bad.log"; then
    passed=$((passed + 1))
  else
    echo "check-scripts: MISS $name failed without the expected line ($pattern)"
    tail -5 "$logs/$name.bad.log"
    failed=$((failed + 1))
  fi
}

# Run one make target that must pass on the input it names.
expect_pass() {
  local name=$1 input=$2
  shift 2
  echo "check-scripts: $name on $input"
  if $make_command "$@" > "$logs/$name.log" 2>&1; then
    grep -E "^FIGURE" "$logs/$name.log"
    passed=$((passed + 1))
  else
    grep -E "^FIGURE|MISS|FAIL|Error|unknown output" "$logs/$name.log" | head -20
    echo "check-scripts: MISS $name fails on $input"
    failed=$((failed + 1))
  fi
}

# bad inputs
expect_miss lane_spread "MISS rx port" lane-spread \
  LANE_SPREAD_SDC="constraints/func.sdc tests/cases/lane_spread/late_lane.sdc"
expect_miss clock_tree "MISS skew" clock-tree \
  CLOCK_TREE_SDC="constraints/func.sdc tests/cases/clock_tree/slow_leaf.sdc"
expect_miss gated_share "is below" gated-share \
  GATED_NETLIST=tests/cases/gated_share/register_banks.v GATED_TOP=ungated_bank
expect_miss scan_shift "^ERROR: chain|SCAN FAIL" scan-shift SCAN_LENGTHS=tests/cases/scan_shift/short_chain.log
expect_miss xcheck "XCHECK FAIL" xcheck XCHECK_FILES=tests/cases/xcheck/twtt_unreset.sv
expect_miss idle_power "over 15%" idle-power POWER_WINDOWS=tests/cases/idle_power/busy_idle.txt
expect_miss power_breakdown "no activity dump" power-breakdown POWER_WINDOWS=tests/cases/power_breakdown/undumped_window.txt
expect_miss gate_probe "open cycles in idle epoch" gate-probe \
  GATE_PROBE_RTL='$(filter-out rtl/ranging_clock.sv,$(RTL_FILES)) tests/cases/gate_probe/ranging_clock_open.sv'
expect_miss sram_edges "clock edges neither selected nor deselecting" sram-edges \
  SRAM_EDGES_RTL='$(filter-out rtl/sram_512x32.sv,$(RTL_FILES)) tests/cases/sram_edges/sram_512x32_ungated.sv'
expect_miss sram_edges_late "selected cycles without a macro clock edge" sram-edges \
  SRAM_EDGES_RTL='$(filter-out rtl/sram_512x32.sv,$(RTL_FILES)) tests/cases/sram_edges/sram_512x32_late_enable.sv'
expect_miss sram_edges_held "with no deselecting edge after them" sram-edges \
  SRAM_EDGES_RTL='$(filter-out rtl/sram_256x32.sv,$(RTL_FILES)) tests/cases/sram_edges/sram_256x32_no_deselect.sv'
# The kit's own 0.04 ns limit, which no cell meets, must fail on the routed design.
expect_miss sram_slew "pin groups over 0.040" sram-slew SRAM_INPUT_SLEW_NS=0.04
expect_miss spares "has inputs not tied" spares SPARES_DEF_EDIT=tests/cases/spares/untied_input.sed
expect_miss unloaded_cells "cell .* drives nothing" unloaded-cells UNLOADED_DEF_EDIT=tests/cases/unloaded_cells/open_port.sed
expect_miss macro_gate_reach "macro gates more than" review-macro-gate-reach MACRO_GATE_DEF_EDIT=tests/cases/macro_gate_reach/far_gate.sed
expect_miss spares_used "has an open input" spares SPARES_DEF_EDIT=tests/cases/spares/used_open_input.sed
expect_miss capture_faults "length does not match" capture-faults SCAN_LENGTHS=tests/cases/capture_faults/short_chain.log
# A load of 1 pF on the clocked reset and on the synchronizer's last stage makes both parts miss.
expect_miss reset_pin_paths "FAIL core_rst_n to mod_epoch" review-reset-pin-paths \
  RESET_PIN_PATHS_SDC=tests/cases/reset_pin_paths/late_resets.sdc CHECKS='$(BUILD)/checks/reset_pin_paths_case'
expect_miss reset_pin_paths_gates "FAIL u_core_rst.srst_n.* to u_ranging_gate" review-reset-pin-paths \
  RESET_PIN_PATHS_SDC=tests/cases/reset_pin_paths/late_resets.sdc CHECKS='$(BUILD)/checks/reset_pin_paths_case'
# The reset phase cases pass only if the check fails on each bad input for that input's own reason.
expect_pass reset_phase_cases "its short pulse and wide window overlays and its one-stage assertion netlist" reset-phase-cases
# The reset tests at the ports pass only if each wrong expectation is reported.
expect_pass reset_bus_cases "its four wrong expectations" reset-bus-cases
expect_miss slew_filter "slew_restart: trial [0-9]+: RX_REP 0x000000" slew-filter SLEW_FILTER_RUNS=slew_restart:32 \
  SLEW_FILTER_RTL='$(filter-out rtl/code_replica.sv,$(RTL_FILES)) tests/cases/slew_filter/code_replica_live_start.sv'
# The filter's comparison with the model passes only if the expectation off by one and each bad
# filter are reported.
expect_pass kalman_unit_cases "its expectation off by one and its three bad filters" kalman-unit-cases
expect_miss boundary_model "^(core_outputs|ahb_outputs) +max .*MISS" boundary-model \
  BOUNDARY_PAIRS_FILE=tests/cases/boundary_model/ss_against_ff.txt
expect_miss reset_stage2 "FAIL: sync_prove not proved" formal-reset-stage2 FORMAL_JOBS=2 \
  RESET_STAGE2_SYNC=tests/cases/reset_stage2/reset_sync_scan_clear.sv

# The gated bank passes, so the share check is seen to pass on a small input too.
expect_pass gated_share "its gated case" gated-share GATED_NETLIST=tests/cases/gated_share/register_banks.v GATED_TOP=gated_banks

# real design
expect_pass spares "the routed design" spares
expect_pass unloaded_cells "the routed design" unloaded-cells
expect_pass capture_faults "the routed design" capture-faults CAPTURE_EXPECT=detected
expect_pass reset_phase "the routed design" reset-phase
expect_pass reset_pin_paths "the routed design" review-reset-pin-paths
expect_pass lane_spread "the routed design" lane-spread
expect_pass clock_tree "the routed design" clock-tree
expect_pass gated_share "the routed design" gated-share
expect_pass scan_shift "the routed design" scan-shift
expect_pass xcheck "the RTL" xcheck
expect_pass reset_bus "the RTL" reset-bus
expect_pass slew_filter "the RTL" slew-filter
expect_pass kalman_unit "the RTL" kalman-unit
expect_pass idle_power "the routed design" idle-power
expect_pass power_breakdown "the routed design" power-breakdown
expect_pass sram_slew "the routed design" sram-slew
expect_pass gate_probe "the RTL" gate-probe
expect_pass sram_edges "the RTL" sram-edges
expect_pass boundary_model "the routed design" boundary-model
expect_pass reset_stage2 "the RTL" formal-reset-stage2 FORMAL_JOBS=2

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
