# Before global placement

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/place_gates.tcl
