# Timing model of one corner and mode

read_db $::env(VIEW_ODB)
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$corner.spef
puts "Views: corner $corner, mode $mode"

# Read the constraints before the parasitics, because a load set after them is timed wrongly.
# The port budgets are counted from the clock tree's mean arrival, so the tree counts as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

# write the model
report_worst_slack -max
report_worst_slack -min
set model $::env(VIEW_DESIGN).$corner.$mode
write_timing_model -library_name $::env(VIEW_DESIGN)_${corner}_$mode $::env(VIEW_OUT)/$model.lib
puts "Views: wrote $model.lib"
