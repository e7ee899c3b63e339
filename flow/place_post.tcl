# After global placement

source $::env(FLOW_DIR)/place_gates.tcl
source $::env(FLOW_DIR)/place_launch.tcl
