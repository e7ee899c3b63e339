# Clock tree preparation

source $::env(FLOW_DIR)/padding.tcl

# Find the ranging gate by the wrapper instance that holds it.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]] && [string match u_ranging_gate.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "expected one ranging gate, found [llength $gates]"
}
set gate [lindex $gates 0]

# Size the gate for the subtree that it drives.
set master [[ord::get_db] findMaster $::env(RANGING_GATE_CELL)]
if {$master eq "NULL"} {
  error "no cell $::env(RANGING_GATE_CELL)"
}
$gate swapMaster $master

# Move the gate beside the core_clk pin, so that the root buffer drives it directly and its
# subtree starts where the free one does.
set pin [$block findBTerm core_clk]
set box [$pin getBBox]
set core [$block getCoreArea]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$core yMin] + [ord::microns_to_dbu $::env(RANGING_GATE_OFFSET_UM)]}]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
puts "ranging gate [$gate getName] ([$master getName]) moved to [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"
detailed_placement

# Repair slew and load again, because the gate's enable and scan_mode nets now reach the block's edge.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# Keep the tree builder from resizing the gate.
set_dont_touch [get_cells [$gate getName]]
