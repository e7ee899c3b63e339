# Routed nets longer than their pins' bounding box

set check_name route_detours
proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

foreach name {CHECK_PLATFORM CHECK_KIT CHECK_DEF DETOUR_RATIO DETOUR_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# read the cells, the SRAM views and the routed layout
read_lef $::env(CHECK_PLATFORM)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(CHECK_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob -nocomplain $::env(CHECK_KIT)/*.lef] {
  read_lef $lef
}
if {![file isfile $::env(CHECK_DEF)]} {
  fail "missing $::env(CHECK_DEF)"
}
puts "$check_name: reading $::env(CHECK_DEF)"
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum each signal net's wire along its centre lines, and compare it with its pins' half perimeter.
set rows {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr routed
  set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set box [expr {max($box, 1)}]
  set ratio [expr {double($length) / $box}]
  if {$ratio > $::env(DETOUR_RATIO) && $length > 20 * $dbu} {
    lappend rows [list [$net getName] [expr {double($length) / $dbu}] [expr {double($box) / $dbu}] $ratio [llength $xs] [$net getSigType]]
  }
}
if {$routed == 0} {
  fail "no routed signal net in the layout"
}

# list the longest detours first, the clock nets apart, since a tree of many sinks is longer than its box
set rows [lsort -real -decreasing -index 1 $rows]
set clock_rows [lsearch -all -inline -index 5 $rows CLOCK]
set signal_rows [lsearch -all -inline -index 5 -not $rows CLOCK]
puts [format "%s: %d of %d routed nets over %.1f times their pins' half perimeter (and over 20 um), %d of them clock nets" \
  $check_name [llength $rows] $routed $::env(DETOUR_RATIO) [llength $clock_rows]]
foreach {kind list} [list signal $signal_rows clock $clock_rows] {
  puts [format "%-60s %10s %10s %6s %5s" "$kind net" route_um box_um ratio pins]
  foreach row [lrange $list 0 [expr {$::env(DETOUR_LIST) - 1}]] {
    lassign $row name length box ratio pins
    puts [format "%-60s %10.1f %10.1f %6.2f %5d" $name $length $box $ratio $pins]
  }
}
puts "FIGURE detour_nets [llength $rows]"
puts "FIGURE detour_signal_nets [llength $signal_rows]"
