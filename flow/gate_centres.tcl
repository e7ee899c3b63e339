# Clock gates at the centre of their registers

# Move each clock gate that drives its registers straight, with no leaf of its own, to the centre of
# those registers. Global placement keeps a gate near its registers but not in their middle, and a
# gate at one edge of a spread group drove its far registers' clock pins over 150 ps at tt.
set moved 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0 || [llength $sinks] > $::env(CLOCK_GATED_NET_MIN_SINKS)} {
    continue
  }

  # Leave an SRAM's gate where placement drew it, beside the macro's clock pin, since a macro's
  # location is its corner and not its pin.
  if {[lsearch -exact [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  $inst setLocation $centre_x $centre_y
  incr moved

  # Drive a group spread wider, or larger, than the gate can drive within the slew limit through a
  # buffer of its own beside the gate.
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [ord::microns_to_dbu 1.0]}]
  if {$span > $::env(CLOCK_GATE_BUFFER_SPAN_UM) || [llength $sinks] >= $::env(CLOCK_GATE_BUFFER_SINKS)} {
    set name clk_[string map {. _ [ _ ] _ $ _ \\ {}} [$inst getName]]_buffer
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::env(CLOCK_GATE_BUFFER_CELL)] $name]
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $buffered setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    incr buffers
  }
}
puts "gate_centres: $moved gates moved to the centre of their registers, $buffers of them with a buffer"
detailed_placement
