# Core reset to the output registers

# Take the clears of the registers behind the core_clk output pins off the core reset tree, where
# repair left them ten or more buffers deep, and drive them from its root through a buffer of their
# own, so that the pins fall within 6.5 ns of core_rst_n.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow the first register's clear back through buffers and inverters towards the tree's head.
set registers {}
foreach name $::env(PIN_RESET_REGISTERS) {
  set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $name]
  if {[llength $found] != 1} {
    error "pin_resets: $name matches [llength $found] cells"
  }
  lappend registers [$block findInst [lindex $found 0]]
}
set net [[[lindex $registers 0] findITerm RESET_B] getNet]
set inverted 0
while {1} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "pin_resets: no driver on [$net getName]"
  }
  set cell [[[$driver getInst] getMaster] getName]
  if {![regexp {__(clk)?(buf|inv)_[0-9]+$} $cell]} {
    break
  }
  if {[string match *inv* $cell]} {
    set inverted [expr {!$inverted}]
  }
  set net [[[$driver getInst] findITerm A] getNet]
}

# The tree's head may carry the clear inverted, and then each branch starts with an inverter.
set root $net
set first_master [[ord::get_db] findMaster [expr {$inverted ? $::env(PIN_RESET_INVERTER) : $::env(PIN_RESET_BUFFER)}]]
lassign [[$driver getInst] getLocation] root_x root_y
puts "pin_resets: root [$root getName] ([expr {$inverted ? {inverted} : {true}}]), driven by [[$driver getInst] getName] at [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] um"

# one buffer beside the root for each register, and a repeater halfway to a register far from it
set released {}
set master [[ord::get_db] findMaster $::env(PIN_RESET_BUFFER)]
foreach register $registers {
  set label [string map {. _ [ _ ] _ $ _} [lindex [split [$register getName] $] 0]]
  set buffer [odb::dbInst_create $block $first_master pin_reset_$label]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block pin_reset_${label}_net]
  [$buffer findITerm A] connect $root
  [$buffer findITerm [expr {$inverted ? "Y" : "X"}]] connect $out
  set held [list [$buffer getName] [$out getName]]
  lassign [$register getLocation] x y
  if {abs($x - $root_x) + abs($y - $root_y) > [ord::microns_to_dbu $::env(PIN_RESET_REPEAT_UM)]} {
    set repeater [odb::dbInst_create $block $master pin_reset_${label}_repeater]
    $repeater setLocation [expr {($root_x + $x) / 2}] [expr {($root_y + $y) / 2}]
    $repeater setPlacementStatus PLACED
    set far [odb::dbNet_create $block pin_reset_${label}_far_net]
    [$repeater findITerm A] connect $out
    [$repeater findITerm X] connect $far
    lappend held [$repeater getName] [$far getName]
    set out $far
  }
  set clear [$register findITerm RESET_B]
  lappend released [$clear getNet]
  $clear disconnect
  $clear connect $out
  puts "pin_resets: [$register getName] on [$out getName]"

  # Keep repair off the branch, which it would size for area and buffer for slew alone, since it sees
  # no timed path through the clears.
  set_dont_touch $held
}

# Remove the tree's buffers and inverters that drove only those clears, back towards the root.
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {__(clk)?(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  puts "pin_resets: [$inst getName] drove only those clears and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend released $input
}
