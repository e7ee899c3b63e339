# Gate reset of the clock gates' enables, on spare cells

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

proc microns {point} {
  return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a net through the buffers and inverters that it drives, and return each net reached with
# its polarity against the first, 0 for the same and 1 for the complement.
proc follow {net} {
  set reached {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    lappend reached [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] || ![regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {[string match *inv $kind] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $reached
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Return the input pins on the nets of one polarity, each with its place.
proc taps {reached polarity} {
  set pins {}
  foreach entry $reached {
    lassign $entry net inverted
    if {$inverted != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list [centre [$iterm getInst]] $net]
      }
    }
  }
  return $pins
}

# Return the net of the tap nearest to a point.
proc nearest_net {pins point} {
  set best ""
  foreach entry $pins {
    set gap [distance [lindex $entry 0] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $entry 1]]
    }
  }
  return [lindex $best 1]
}

# Return a spare cell of a cluster if its inputs are still tied and its output is open.
proc free_spare {label cell} {
  set inst [$::block findInst ${label}_[string map {sky130_fd_sc_hd__ ""} $cell]]
  if {$inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return ""
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      return ""
    }
  }
  return $inst
}

# Return the cluster nearest to a point that still has every cell of a list free.
proc nearest_cluster {point cells} {
  set best ""
  dict for {label where} $::cluster_centres {
    set ready 1
    foreach cell $cells {
      if {[free_spare $label $cell] eq ""} {
        set ready 0
      }
    }
    set gap [distance $where $point]
    if {$ready && ($best eq "" || $gap < [lindex $best 1])} {
      set best [list $label $gap]
    }
  }
  if {$best eq ""} {
    utl::error FLW 960 "no spare cluster has $cells free"
  }
  return [lindex $best 0]
}

# Take a spare cell off its ties, ready for new connections.
proc take_spare {label cell} {
  set inst [free_spare $label $cell]
  if {$inst eq ""} {
    utl::error FLW 961 "$label has no free $cell"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      set kept [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch $kept
      lappend ::touched $tie
    }
  }
  puts [format "ECO: spare %s (%s) at %s" [$inst getName] $cell [microns [centre $inst]]]
  return $inst
}

# Connect a pin to a net and mark both for routing. Don't-touch marks are lifted for the edit,
# since they block it, and put back after.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set kept_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept_old
    lappend ::touched $old
  }
  $iterm connect $net
  if {[string match spare_* [$inst getName]]} {
    puts [format "ECO: %s/%s to %s" [$inst getName] $pin [$net getName]]
  }
  $net setDoNotTouch $kept_net
  $inst setDoNotTouch $kept_inst
  lappend ::touched $net
}

# Return the registers and ports at the start of a pin's fan-in cone.
proc start_insts {pins} {
  set insts {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || [llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

# spare clusters and their centres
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
set touched {}

# find the synchronized core reset at the reset synchronizer's scan bypass
set source ""
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_RESET_SOURCE) [$inst getName]]} {
    set source $inst
  }
}
if {$source eq ""} {
  utl::error FLW 962 "no register matches $::env(ECO_RESET_SOURCE)"
}
set bypass ""
foreach entry [follow [[$source findITerm Q] getNet]] {
  foreach iterm [[lindex $entry 0] getITerms] {
    if {[$iterm isInputSignal] && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      set bypass [$iterm getInst]
    }
  }
}
if {$bypass eq ""} {
  utl::error FLW 963 "no scan bypass after $::env(ECO_RESET_SOURCE)"
}
set core_reset [follow [[$bypass findITerm X] getNet]]
set core_reset_nets {}
foreach entry $core_reset {
  if {[lindex $entry 1] == 0} {
    lappend core_reset_nets [[lindex $entry 0] getName]
  }
}
puts "ECO: core reset from [$bypass getName], [llength $core_reset] nets"

# Take the core reset after the first buffer of its tree rather than at a leaf, since the new
# gates start paths to the ranging gate's enable and to a port.
set core_reset_head ""
foreach entry $core_reset {
  lassign $entry net inverted
  set driver [driver_of $net]
  if {$core_reset_head eq "" && !$inverted && $driver ne "" && [[$driver getInst] findITerm A] ne "NULL"
      && [[[$driver getInst] findITerm A] getNet] eq [[$bypass findITerm X] getNet]} {
    set core_reset_head $net
  }
}
if {$core_reset_head eq ""} {
  utl::error FLW 968 "no buffer after [$bypass getName]"
}

# the clocked core reset's complement, and scan_mode
set clocked_reset_complement [taps [follow [$block findNet $::env(ECO_CLOCKED_RESET)]] 1]
set scan_mode [taps [follow [[$block findBTerm scan_mode] getNet]] 0]
if {[llength $clocked_reset_complement] == 0 || [llength $scan_mode] == 0} {
  utl::error FLW 964 "no complement of $::env(ECO_CLOCKED_RESET) or no scan_mode tap"
}

# Find the registers behind each gate's enable that the core reset clears or sets, and the logic
# pins of the enables that read the core reset itself.
set moved_pins {}
foreach gate $::env(ECO_RESET_GATES) {
  set enable [get_pins $gate/GATE]
  foreach inst [start_insts $enable] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [lsearch -exact $core_reset_nets [[$iterm getNet] getName]] >= 0} {
        lappend moved_pins $iterm
      }
    }
  }
  foreach cell [get_fanin -to $enable -only_cells -flat] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [regexp {__(s?df[rsx]|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [driver_of_inst $inst]
    if {$output ne "" && [lsearch -exact $core_reset_nets [[$output getNet] getName]] >= 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach entry $core_reset {
        if {[lindex $entry 0] eq [$iterm getNet]} {
          if {[lindex $entry 1] != 0} {
            utl::error FLW 965 "[$inst getName]/[[$iterm getMTerm] getName] reads the core reset's complement"
          }
          lappend moved_pins $iterm
        }
      }
    }
  }
}
set moved_pins [lsort -unique $moved_pins]
puts "ECO: [llength $moved_pins] pins behind the enables of $::env(ECO_RESET_GATES) on the core reset"

# open the routed design for edits
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
global_route -start_incremental

# Build the gate reset beside the clocked reset register: core reset or'ed with the clocked reset
# outside scan, from an inverter and an o21ai. A buffer of the same cluster drives the pins within
# reach and, since the o21ai is weak, the buffer of the nearest other cluster, which drives the
# trunk to the groups beyond.
set here [centre [[driver_of [$block findNet $::env(ECO_CLOCKED_RESET)]] getInst]]
set label [nearest_cluster $here [list sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__o21ai_1 $::env(ECO_RESET_BUFFER)]]
set inverter [take_spare $label sky130_fd_sc_hd__inv_1]
set gate_logic [take_spare $label sky130_fd_sc_hd__o21ai_1]
set local_buffer [take_spare $label $::env(ECO_RESET_BUFFER)]
set trunk_label [nearest_cluster [centre $local_buffer] [list $::env(ECO_RESET_BUFFER)]]
set trunk_buffer [take_spare $trunk_label $::env(ECO_RESET_BUFFER)]
set reset_complement [odb::dbNet_create $block eco_core_reset_$label]
set gate_reset [odb::dbNet_create $block eco_gate_reset]
set trunk [odb::dbNet_create $block eco_gate_reset_trunk]
set local [odb::dbNet_create $block eco_gate_reset_$label]
join_pin $inverter A $core_reset_head
join_pin $inverter Y $reset_complement
join_pin $gate_logic A1 [nearest_net $clocked_reset_complement [centre $gate_logic]]
join_pin $gate_logic A2 [nearest_net $scan_mode [centre $gate_logic]]
join_pin $gate_logic B1 $reset_complement
join_pin $gate_logic Y $gate_reset
join_pin $local_buffer A $gate_reset
join_pin $local_buffer X $local
join_pin $trunk_buffer A $local
join_pin $trunk_buffer X $trunk

# Group the pins beyond reach by the nearest cluster with a free buffer.
set reach [expr {int($::env(ECO_RESET_REACH_UM) * $dbu)}]
set hop [expr {int($::env(ECO_RESET_HOP_UM) * $dbu)}]
set loads [dict create]
foreach iterm $moved_pins {
  set point [centre [$iterm getInst]]
  if {[distance $point [centre $local_buffer]] <= $reach} {
    set branch $label
  } else {
    set branch [nearest_cluster $point [list $::env(ECO_RESET_BUFFER)]]
  }
  dict lappend loads $branch $iterm
}

# Reach each group from the trunk through buffers at most a hop apart, each in the free cluster
# nearest to the group, and drive its pins from the last.
dict for {branch pins} $loads {
  if {$branch eq $label} {
    set net $local
  } else {
    set net $trunk
    set from [centre $trunk_buffer]
    set target [dict get $cluster_centres $branch]
    set stops {}
    while {[distance $from $target] > $hop} {
      set best ""
      dict for {stop where} $cluster_centres {
        if {$stop eq $branch || [lsearch -exact $stops $stop] >= 0 || [distance $from $where] > $hop
            || [free_spare $stop $::env(ECO_RESET_BUFFER)] eq ""} {
          continue
        }
        if {$best eq "" || [distance $where $target] < [lindex $best 1]} {
          set best [list $stop [distance $where $target]]
        }
      }
      if {$best eq ""} {
        utl::error FLW 967 "no free buffer within a hop on the way to $branch"
      }
      lappend stops [lindex $best 0]
      set from [dict get $cluster_centres [lindex $best 0]]
    }
    foreach stop [concat $stops [list $branch]] {
      set buffer [take_spare $stop $::env(ECO_RESET_BUFFER)]
      set next [odb::dbNet_create $block eco_gate_reset_$stop]
      join_pin $buffer A $net
      join_pin $buffer X $next
      set net $next
    }
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    puts [format "ECO: %s/%s at %s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] [microns [centre $inst]] \
      [[$iterm getNet] getName] [$net getName]]
    join_pin $inst [[$iterm getMTerm] getName] $net
  }
}

# Clear the loopback request at the pin with the core reset itself, which the port's register no
# longer takes: the port's buffer takes the register's complement nor'ed with the reset's.
set port_buffer [[driver_of [[$block findBTerm $::env(ECO_RESET_PORT)] getNet]] getInst]
set request [start_insts [get_ports $::env(ECO_RESET_PORT)]]
if {[llength $request] != 1} {
  utl::error FLW 966 "port $::env(ECO_RESET_PORT) starts at [llength $request] registers, not one"
}
set request_complement [taps [follow [[$request findITerm Q] getNet]] 1]
set label [nearest_cluster [centre $port_buffer] [list sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nor2_1]]
set inverter [take_spare $label sky130_fd_sc_hd__inv_1]
set clear [take_spare $label sky130_fd_sc_hd__nor2_1]
set reset_complement [odb::dbNet_create $block eco_core_reset_$label]
set port_net [odb::dbNet_create $block eco_$::env(ECO_RESET_PORT)]
join_pin $inverter A $core_reset_head
join_pin $inverter Y $reset_complement
join_pin $clear A [nearest_net $request_complement [centre $clear]]
join_pin $clear B $reset_complement
join_pin $clear Y $port_net
join_pin $port_buffer A $port_net
puts [format "ECO: %s/A of port %s from %s" [$port_buffer getName] $::env(ECO_RESET_PORT) [$port_net getName]]

# Take the reset of the registers behind the other core_clk outputs from the tree's head too, so
# that these pins fall within the reset's budget. Their leaves gave about 8.5 ns from core_rst_n.
foreach port $::env(ECO_RESET_HEAD_PORTS) {
  foreach register [start_insts [get_ports $port]] {
    set iterm [$register findITerm RESET_B]
    if {$iterm eq "NULL" || [lsearch -exact $core_reset_nets [[$iterm getNet] getName]] < 0} {
      utl::error FLW 969 "[$register getName] behind $port has no RESET_B on the core reset"
    }
    puts [format "ECO: %s/RESET_B behind port %s from %s to %s" [$register getName] $port [[$iterm getNet] getName] \
      [$core_reset_head getName]]
    join_pin $register RESET_B $core_reset_head
  }
}

# List the cells that the edits leave driving nothing. They stay, because the ECO moves no cell.
foreach net [lsort -unique $touched] {
  set driver [driver_of $net]
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts [format "ECO: %s (%s) now drives nothing" [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
  }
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

# Hold every other net's wires fixed while the changed nets are routed. Left free, the router
# rerouted 144 more nets round the new wires, the core_clk spines among them.
set touched_names {}
foreach net [lsort -unique $touched] {
  lappend touched_names [$net getName]
}
set held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED" && [lsearch -exact $touched_names [$net getName]] < 0} {
    $net setWireType FIXED
    lappend held $net
  }
}
puts "ECO: [llength $held] other nets held fixed"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer met1 -top_routing_layer met5
foreach net $held {
  $net setWireType ROUTED
}

# metal fill, as the flow's last step lays it
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_antennas

# report the new nets
foreach net [lsort -unique $touched] {
  if {[string match eco_* [$net getName]]} {
    puts [format "ECO: %s has %d loads" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  }
}
write_db $::env(ECO_OUT)
