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

# Give the buffer in front of each ADC lane's capture flop one and the same delay cell, which hold
# repair would otherwise choose lane by lane, so that the lanes keep an equal delay to their flops.
set lane_master [[ord::get_db] findMaster $::env(ADC_LANE_DELAY_CELL)]
set equalised 0
foreach port [get_ports $::env(ADC_LANE_PORTS)] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set last ""
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
      error "Port buffer: [get_full_name $port] reaches [llength $loads] cells on [$net getName], not one"
    }
    set inst [lindex $loads 0]
    if {![regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set last $inst
    set net [[$inst findITerm X] getNet]
  }
  if {$last eq ""} {
    error "Port buffer: no buffer in front of the capture flop of [get_full_name $port]"
  }
  unset_dont_touch [$last getName]
  $last swapMaster $lane_master
  set_dont_touch [$last getName]
  incr equalised
}
puts "Port buffer: $equalised ADC lanes given $::env(ADC_LANE_DELAY_CELL) in front of their capture flops"
