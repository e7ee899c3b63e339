# Clock tree preparation

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/gate_centres.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl

# Repair slew and load again, because the ranging gate's enable and scan_mode nets now reach the trunk.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
