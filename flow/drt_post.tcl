# Clock pads on the detailed routes

# Delay the core_clk leaves that still come early on the extracted routes, and route the changed
# nets again. The global routes' estimate put some leaves up to 0.2 ns from where extraction puts
# them, which was the skew's whole margin.
# The timer sees the extracted parasitics only once they are written out and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CLOCK_PAD_RC_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_pads.spef
read_spef $::env(RESULTS_DIR)/5_2_route_pads.spef

# Repair slew and load on the detailed routes, which can run longer than the global routes that the
# last repair saw (1.29 ns at ss on one trial).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
source $::env(FLOW_DIR)/clock_pads.tcl
detailed_placement
check_placement

# Route the pads' nets and the nets of any cell that legalization moved.
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_pads.rpt -droute_end_iter 64 -verbose 1
