# Timing ECO on the final database

read_db $::env(ECO_IN)
source $::env(FLOW_DIR)/reset_arcs.tcl
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# open the routed design for edits
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# repair what the final timing still misses, with only new and resized cells free to move
repair_timing -setup -hold -hold_margin 0.05
source $::env(FLOW_DIR)/padding.tcl
detailed_placement

# reroute what changed
global_route -end_incremental
detailed_route -output_drc $::env(ECO_OUT).drc.rpt -bottom_routing_layer met1 -top_routing_layer met5
filler_placement sky130_fd_sc_hd__fill*
global_connect
write_db $::env(ECO_OUT)
