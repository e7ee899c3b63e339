# Constraints of one mode

read_db $::env(VIEW_ODB)
read_liberty $::env(VIEW_CELL_LIB)
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}

# Write the constraints as the timer holds them, so that they stand without the helper they source.
# With the tree counted as built, the port budgets keep their reference pins at the clock tree's mean
# arrival, and the clocks are written as propagated.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUT)/$::env(VIEW_DESIGN).$::env(VIEW_MODE).sdc
puts "Views: wrote $::env(VIEW_DESIGN).$::env(VIEW_MODE).sdc from [file tail $::env(VIEW_SDC)]"
