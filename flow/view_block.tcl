# Abstract and netlist of the routed block

read_db $::env(VIEW_ODB)

# Block each layer over the whole die, because the grid and the wires leave no routing channel on met1 to met5.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(VIEW_DESIGN).lef
puts "Views: wrote $::env(VIEW_DESIGN).lef"

# Keep the antenna diodes in the netlist, which the parasitics name, and leave out fill, decap and taps.
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(VIEW_OUT)/$::env(VIEW_DESIGN).v
puts "Views: wrote $::env(VIEW_DESIGN).v without [llength $fill_masters] fill, decap and tap masters"
