# Corner views of the routed block

read_db $::env(VIEW_ODB)
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
set corner $::env(VIEW_CORNER)
puts "Views: corner $corner, extraction rules [file tail $::env(VIEW_RC_RULES)]"

# extract the routed wires with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$corner.spef

# Read the constraints before the parasitics, because a load set after them is timed wrongly.
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$corner.spef
set_propagated_clock [all_clocks]

# write the timing model of the corner
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_DESIGN)_$corner $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$corner.lib
puts "Views: wrote $::env(VIEW_DESIGN).$corner.spef and $::env(VIEW_DESIGN).$corner.lib"
