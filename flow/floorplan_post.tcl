# Scan flops, ADC pins and capture fences

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set hist_height [[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight]
set band_low [expr {[$core yMin] + $hist_height}]
set band_high [expr {[$core yMax] - $hist_height}]
set pitch [expr {int($::env(ADC_PIN_PITCH_UM) * $dbu)}]
set fence_depth [expr {int($::env(CAPTURE_FENCE_UM) * $dbu)}]

foreach port {rx lb} {
  set centre [expr {int($band_low + $::env(ADC_[string toupper $port]_AT) * ($band_high - $band_low))}]
  set centre [expr {$centre - $centre % $pitch}]

  # Centre the lanes on their clock pin, I above and Q below, with overflow and reset at the ends.
  set pins [list ${port}_fclk $centre]
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend pins "${port}_i\[$bit\]" [expr {$centre + ($bit + 1) * $pitch}]
    lappend pins "${port}_q\[$bit\]" [expr {$centre - ($bit + 1) * $pitch}]
  }
  lappend pins ${port}_ovr [expr {$centre + 11 * $pitch}]
  lappend pins ${port}_rst_n [expr {$centre - 11 * $pitch}]
  set low [$die yMax]
  set high [$die yMin]
  foreach {pin y} $pins {
    place_pin -pin_name $pin -layer $::env(ADC_PIN_LAYER) -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
    set box [[$block findBTerm $pin] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }

  # Fence the capture flops and the write pointer within reach of the pins.
  # The buffer's entries stay outside the fence, because with them both fences need more rows
  # than the logic band has at the west edge, and no lane's timing runs through them.
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_${port}_cap.* $name]} {
      lappend members $inst
    } elseif {[string match u_${port}_buf.* $name] && ![string match *entry* $name] && [$inst findITerm CLK] ne "NULL" && [clock_root [$inst findITerm CLK]] eq "${port}_fclk"} {
      lappend members $inst
    }
  }
  set region [odb::dbRegion_create $block ${port}_capture]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$low - $fence_depth}] [expr {[$die xMin] + $fence_depth}] [expr {$high + $fence_depth}]
  set group [odb::dbGroup_create $region ${port}_capture]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Fence: ${port}_capture holds [llength $members] instances"
}
