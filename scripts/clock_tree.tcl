# core_clk insertion and skew

set check_name clock_tree
source [file join [file dirname [info script]] routed_design.tcl]
set insertion_limit [setting CLOCK_INSERTION_MAX_NS]
set skew_limit [setting CLOCK_SKEW_MAX_NS]
set insertion_aim [setting CLOCK_INSERTION_AIM_NS]
set skew_aim [setting CLOCK_SKEW_AIM_NS]

# collect the clock pins of the core_clk flops
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  fail "the constraints define no core_clk"
}
set arrivals {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_sram_* $master] || [string match *dlclkp* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  fail "no flops on core_clk"
}
puts "$check_name: [llength $arrivals] flops on core_clk, late arrivals at $corner"

# Trace a clock pin back to the port, and return the cells on the way, nearest first.
proc clock_path {pin} {
  set cells {}
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {$driver eq ""} {
      return $cells
    }
    set cell [get_cells -of_objects $driver]
    lappend cells [get_full_name $cell]
    set pin ""
    foreach name {A CLK} {
      if {[get_pins -quiet [get_full_name $cell]/$name] ne ""} {
        set pin [get_full_name $cell]/$name
        break
      }
    }
    if {$pin eq "" || [llength $cells] > 40} {
      fail "cannot trace the clock of [get_full_name $cell]"
    }
  }
}

# report the earliest registers, and the latest with their depth and the trunk point that feeds them
set arrivals [lsort -real -index 0 $arrivals]
foreach entry [lrange $arrivals 0 2] {
  puts [format "%8.3f  %s" {*}$entry]
}
puts [format "%8s  %5s  %-28s  %s" arrival depth "trunk point" register]
foreach entry [lrange $arrivals end-9 end] {
  set path [clock_path [lindex $entry 1]]
  set point [lsearch -inline -regexp $path {_tap_|_driver(_[0-9]+)?$}]
  puts [format "%8.3f  %5d  %-28s  %s" [lindex $entry 0] [llength $path] [expr {$point eq "" ? "-" : $point}] [lindex $entry 1]]
}
set earliest [lindex $arrivals 0 0]
set latest [lindex $arrivals end 0]
set skew [expr {$latest - $earliest}]
puts [format "FIGURE core_clk_insertion_ns %.3f" $latest]
puts [format "FIGURE core_clk_skew_ns %.3f" $skew]

# judge both limits, and report the aims, which hold margin for the chip top but do not fail the check
foreach {name figure aim} [list insertion $latest $insertion_aim skew $skew $skew_aim] {
  if {$figure > $aim} {
    puts [format "$check_name: AIM MISS %s %.3f ns over the aim of %.3f ns" $name $figure $aim]
  } else {
    puts [format "$check_name: aim met, %s %.3f ns within %.3f ns" $name $figure $aim]
  }
}
set misses 0
if {$latest > $insertion_limit} {
  puts [format "$check_name: MISS insertion %.3f ns over %.3f ns" $latest $insertion_limit]
  incr misses
}
if {$skew > $skew_limit} {
  puts [format "$check_name: MISS skew %.3f ns over %.3f ns" $skew $skew_limit]
  incr misses
}
if {$misses > 0} {
  fail "$misses misses"
}
puts [format "$check_name: PASS, insertion %.3f ns within %.3f ns, skew %.3f ns within %.3f ns" \
  $latest $insertion_limit $skew $skew_limit]
