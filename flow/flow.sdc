# Flow constraints

# Leave scan_en free in the flow, so that the shift paths get hold repair.
set ::flow_scan_free 1
source $::env(FUNC_SDC)
