# Input buffers beside their pins

# Drive each data input that reaches no cell near its pin from a buffer beside the pin. A long port net
# stands in the block's timing model as a lumped pin capacitance only, so its setup and hold arcs
# would stray from the routed netlist.
set block [ord::get_db_block]
set distance_limit [ord::microns_to_dbu $::env(PORT_BUFFER_DISTANCE_UM)]
set core [$block getCoreArea]
set inserted 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # find the nearest load
  set nearest {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set location [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq {} || $nearest <= $distance_limit} continue

  # place the buffer just inside the core, in line with the pin
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  puts "Port buffer: [get_full_name $port], nearest load [format %.0f [ord::dbu_to_microns $nearest]] um away"
  incr inserted
}
puts "Port buffer: $inserted inputs buffered beside their pins"
