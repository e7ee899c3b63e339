# SRAM input slew

set check_name sram_slew
source [file join [file dirname [info script]] routed_design.tcl]
set limit [setting SRAM_INPUT_SLEW_MAX_NS]

# Take the worst slew of each input group of each macro, the clock pins aside.
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] == 0} {
  fail "no SRAM macros in the design"
}
set worst_all 0.0
set misses 0
set tied 0
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
  set groups {}
  foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
    set group [regsub {\[.*} [get_property $pin lib_pin_name] ""]
    if {[string match clk* $group]} {
      continue
    }

    # Leave out pins tied to a constant (the unused port 1 address), whose slew never occurs.
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      incr tied
      continue
    }
    set slew 0.0
    foreach edge {slew_max_rise slew_max_fall} {
      set value [get_property $pin $edge]
      if {$value eq "" || ![string is double $value]} {
        fail "no slew at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    if {![dict exists $groups $group] || $slew > [dict get $groups $group]} {
      dict set groups $group $slew
    }
  }
  if {[dict size $groups] == 0} {
    fail "no input pins on $macro"
  }
  set line {}
  dict for {group slew} $groups {
    lappend line [format "%s %.3f" $group $slew]
    set worst_all [expr {max($worst_all, $slew)}]
    if {$slew > $limit} {
      incr misses
    }
  }
  puts "$check_name: $macro: [join $line {, }]"
}
puts "$check_name: $tied input pins tied to a constant, left out"
puts [format "FIGURE sram_input_slew_ns %.3f" $worst_all]
if {$misses > 0} {
  fail [format "%d pin groups over %.3f ns, worst %.3f ns" $misses $limit $worst_all]
}
puts [format "$check_name: PASS, worst SRAM input slew %.3f ns within %.3f ns at %s" $worst_all $limit $corner]
