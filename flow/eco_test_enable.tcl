# Test enable of the correlator's upper gates, on spare buffers

read_db $::env(ECO_IN)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# find the upper gates
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_GATE_PATTERN) [$inst getName]] && [string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != $::env(ECO_GATE_COUNT)} {
  utl::error FLW 950 "[llength $gates] gates match $::env(ECO_GATE_PATTERN), not $::env(ECO_GATE_COUNT)"
}

# Collect scan_en's tree through its buffers and inverters, and the load pins of the nets that carry
# scan_en itself rather than its complement.
set tree_nets {}
set tree_pins {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {!$inverted} {
      lappend tree_pins [list [centre $inst] $net]
    }
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} $master -> kind]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {[string match *inv $kind] ? !$inverted : $inverted}]]
      }
    }
  }
}
puts "ECO: scan_en tree of [llength $tree_nets] nets and [llength $tree_pins] load pins"

# Give each gate the spare cluster nearest to it.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> label]} {
    dict lappend clusters $label $inst
  }
}
set cluster_centres [dict create]
dict for {label members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set cluster_centres $label [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set served [dict create]
foreach gate $gates {
  set best ""
  dict for {label point} $cluster_centres {
    set gap [distance $point [centre $gate]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $label $gap]
    }
  }
  dict lappend served [lindex $best 0] $gate
}

# open the routed design for edits
global_route -start_incremental

# In each cluster, take the spare buffer off its tie, feed it from the nearest pin of scan_en's
# tree, and move its gates' test enables from scan_mode's tree onto its output.
set touched {}
dict for {label cluster_gates} $served {
  set cell [expr {[llength $cluster_gates] >= $::env(ECO_STRONG_MIN_LOADS) ? $::env(ECO_STRONG_BUFFER) : $::env(ECO_WEAK_BUFFER)}]
  set buffer [$block findInst ${label}_[string map {sky130_fd_sc_hd__ ""} $cell]]
  if {$buffer eq "NULL"} {
    utl::error FLW 951 "$label has no spare $cell"
  }
  set input [$buffer findITerm A]
  set output [$buffer findITerm X]
  set tie [$input getNet]
  if {$tie eq "NULL" || ![string match spare_*_tie_lo [$tie getName]] || [$output getNet] ne "NULL"} {
    utl::error FLW 952 "[$buffer getName] is not a free spare"
  }

  set here [centre $buffer]
  set feed ""
  foreach entry $tree_pins {
    set gap [distance [lindex $entry 0] $here]
    if {$feed eq "" || $gap < [lindex $feed 0]} {
      set feed [list $gap [lindex $entry 1]]
    }
  }
  set feed_net [lindex $feed 1]

  $buffer setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $input connect $feed_net
  $tie setDoNotTouch 1
  set branch [odb::dbNet_create $block eco_scan_en_$label]
  $output connect $branch
  lappend touched $tie $feed_net $branch

  foreach gate $cluster_gates {
    set enable [$gate findITerm SCE]
    set old [$enable getNet]
    $enable disconnect
    $enable connect $branch
    lappend touched $old
  }
  puts [format "ECO: %s %s fed from %s, drives the test enables of %d gates" $label [$buffer getName] [$feed_net getName] [llength $cluster_gates]]
}

# Reroute every net whose pins changed.
set rerouted 0
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to reroute"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer met1 -top_routing_layer met5

# metal fill, as the flow's last step lays it
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_antennas

# report the new branches
foreach net [lsort -unique $touched] {
  if {[string match eco_scan_en_* [$net getName]]} {
    puts [format "ECO: %s has %d loads" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
write_db $::env(ECO_OUT)
