# Clock padding and antenna repair

# Delay the core_clk leaves that still come early on the global routes, and repair hold behind them.
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/clock_pads.tcl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
global_route -end_incremental

repair_antennas -iterations 5 -ratio_margin 30

# Repair slew and load again on the final routes, since the reroutes above detour congested nets
# after their last repair, then reroute what changed and repair antennas on it. Antenna repair loads
# the nets that it fixes, so slew and load are repaired once more after it.
foreach pass {1 2} {

  # Route every net again before the second pass, so that its repair sees no detour. An incremental
  # reroute keeps every other route, and a repaired net that meets the mouth of channel C, full at
  # the derated capacity, goes round u_tab_rx along the die edges.
  if {$pass == 2} {
    global_route -congestion_iterations 30
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

  # Repair setup once more on the first pass, because the pads and hold buffers above sit on the
  # reset paths through the gate reset and took most of their margin on the first trial (1.13 ns
  # after the stage's own repair, 0.19 ns at its end).
  if {$pass == 1} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
}

# Route every net again after the last antenna repair, which keeps the nets that it fixes on met1
# to met3 and led them round u_tab_rx the same way. The detailed router repairs any antenna left.
global_route -congestion_iterations 30
check_antennas
