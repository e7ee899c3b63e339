# Timing repair after the clock tree

# Read the constraints again with the tree built, so that port budgets follow the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
