# core_clk trunk

set block [ord::get_db_block]
set core [$block getCoreArea]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    error "clock trunk: no cell $name"
  }
  return $cell
}

# Place a new trunk cell at a computed point and return it.
proc trunk_cell {cell_name name x y {quiet ""}} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $name
  if {$quiet ne ""} {
    return $inst
  }
  puts [format "clock trunk: %-24s %-28s at %8.2f %8.2f um" $name $cell_name $x $y]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend ::trunk_nets $name
  return $net
}

proc input_of {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} {
    error "clock trunk: no input A on [$inst getName]"
  }
  return $iterm
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock trunk: no output on [$inst getName]"
}

# List the input pins on a net, but one.
proc sinks_of {net skip} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isSpecial] || $iterm eq $skip} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# Tell a clock gate that drives more registers than a leaf should.
proc large_gate {iterm} {
  set inst [$iterm getInst]
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] - 1 > $::env(CLOCK_GATED_NET_MIN_SINKS)}]
}

set ::trunk_cells {}
set ::trunk_nets {}

# Tell the kind of leaf that a gate sits on: gates that drive their registers through a buffer of
# their own, and SRAM gates, sit on leaves apart from the other gates, so that each leaf's sinks
# come out together and the pads can balance the leaf as a whole.
proc gate_kind {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return gate
  }
  foreach iterm [sinks_of $net NULL] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return macro_gate
    }
    if {[string match clk_*_buffer [[$iterm getInst] getName]]} {
      return buffered_gate
    }
  }
  return gate
}

# Build the other clocks' trees first, with core_clk left out, so that the tree builder balances each
# of them as a whole, gated branches included. The constraints are read again afterwards.
delete_clock [get_clocks core_clk]
clock_tree_synthesis {*}$::env(CTS_ARGS)
read_sdc $::env(FLOW_SDC)

# band between the macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set trunk_y [um [expr {($band_low + $band_high) / 2}]]
set ::core_left [um [$core xMin]]
set ::core_width [expr {[um [$core xMax]] - $::core_left}]
set trunk_x [expr {$::core_left + $::core_width / 2}]
puts [format "clock trunk: band from %.2f to %.2f um, trunk along y = %.2f um" [um $band_low] [um $band_high] $trunk_y]

# ranging gate and the two clock nets
set gates {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]] && [string match u_ranging_gate.* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  error "clock trunk: expected one ranging gate, found [llength $gates]"
}
set gate [lindex $gates 0]
$gate swapMaster [master $::env(RANGING_GATE_CELL)]
set port [$block findBTerm core_clk]
set free_net [$port getNet]
set ranging_net [[$gate findITerm GCLK] getNet]
set gate_clock [$gate findITerm CLK]

set free_sinks [sinks_of $free_net $gate_clock]
set ranging_sinks [sinks_of $ranging_net NULL]
puts "clock trunk: [llength $free_sinks] sinks on the free clock, [llength $ranging_sinks] behind the ranging gate"

# Put the ranging gate and the free clock's head beside the pin, which drives both, and give each a
# riser buffer beside it that drives the wire up to the spines at the band's middle. The head's delay
# stands in for the gate's.
set pin_box [$port getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[um [$core yMin]] + 2.0}]
$gate setLocation [dbu [expr {$pin_x - 10.0}]] [dbu $pin_y]
$gate setPlacementStatus PLACED
lappend ::trunk_cells [$gate getName]
set head [trunk_cell $::env(CLOCK_FREE_HEAD_CELL) clk_free_head [expr {$pin_x + 10.0}] $pin_y]
set head_net [new_net clk_free_head_net]
[input_of $head] connect $free_net
[output_of $head] connect $head_net

foreach label {ranging free} source [list $ranging_net $head_net] shift {-10.0 10.0} {
  foreach sink [sinks_of $source NULL] {
    $sink disconnect
  }
  set riser [trunk_cell $::env(CLOCK_RISER_CELL) clk_${label}_riser [expr {$pin_x + $shift}] [expr {$pin_y + 6.0}]]
  set riser_net($label) [new_net clk_${label}_riser_net]
  [input_of $riser] connect $source
  [output_of $riser] connect $riser_net($label)
}

# Return the centre of a sink's pin in microns.
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Split sinks in two at the median of the longer side of their box, until each group is few and
# close enough for one driver.
proc leaf_groups {points most} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $most && $width + $height <= $::env(CLOCK_GROUP_MAX_SPAN_UM))} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 $half-1] $most] [leaf_groups [lrange $sorted $half end] $most]]
}

# Pick the smallest leaf cell that drives a group within the plan's load per drive.
proc leaf_cell {count} {
  foreach {cell most} $::env(CLOCK_LEAF_CELLS) {
    if {$count <= $most} {
      return $cell
    }
  }
  error "clock trunk: no leaf cell for $count sinks"
}

proc segment_of {x} {
  set width [expr {$::core_width / $::env(CLOCK_SPINE_SEGMENTS)}]
  return [expr {min($::env(CLOCK_SPINE_SEGMENTS) - 1, max(0, int(($x - $::core_left) / $width)))}]
}

proc centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  return [list $x $y]
}

# Put a leaf buffer at the centre of each group of sinks, and return the leaves with their places.
proc build_leaves {sinks name {widen 0}} {
  set points {}
  foreach sink $sinks {
    $sink disconnect
    lappend points [concat [sink_point $sink] $sink]
  }
  set leaves {}
  foreach group [leaf_groups $points $::env(CLOCK_LEAF_MAX_SINKS)] {
    lassign [centre $group] x y
    set index [llength $leaves]
    set cell [leaf_cell [llength $group]]

    # Take the next size for a group of registers spread wide, whose wire outweighs its pins.
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set size [lsearch $::env(CLOCK_LEAF_SIZES) $cell]
    if {$widen && $span > $::env(CLOCK_LEAF_WIDE_UM) && $size >= 0 && $size < [llength $::env(CLOCK_LEAF_SIZES)] - 1} {
      set cell [lindex $::env(CLOCK_LEAF_SIZES) $size+1]
    }
    set leaf [trunk_cell $cell ${name}_leaf_$index $x $y quiet]
    set leaf_net [new_net ${name}_leaf_${index}_net]
    [output_of $leaf] connect $leaf_net
    foreach point $group {
      [lindex $point 2] connect $leaf_net
    }
    lappend leaves [list $x $y $leaf]
  }
  return $leaves
}

# Build each clock's spine and sort its sinks into columns of the core. In each column, inferred gates
# sit on leaves of their own. Registers without a gate sit on leaves behind one more buffer, which
# stands in for the gate's delay. Taps on the spine drive at most a few leaves or delay buffers each.
# Large gates hang on the spine and drive their leaves through a buffer of their own, which takes the
# level of the tap and the inferred gate.
set columns $::env(CLOCK_TRUNK_COLUMNS)
set column_width [expr {$::core_width / $columns}]
set trunk_net_names [list clk_ranging_riser_net clk_free_riser_net]
foreach {label spine_net sinks offset} [list ranging $riser_net(ranging) $ranging_sinks -6.0 free $riser_net(free) $free_sinks 6.0] {
  foreach sink $sinks {
    $sink disconnect
  }

  # Split each spine into segments along the core, with their drivers at the middle.
  set segments $::env(CLOCK_SPINE_SEGMENTS)
  for {set segment 0} {$segment < $segments} {incr segment} {
    set spine [trunk_cell $::env(CLOCK_SPINE_CELL) clk_${label}_spine_$segment [expr {$trunk_x + 4.0 * ($segment - $segments / 2)}] [expr {$trunk_y + $offset}]]
    set spine_out($segment) [new_net clk_${label}_spine_${segment}_net]
    lappend trunk_net_names clk_${label}_spine_${segment}_net
    [input_of $spine] connect $spine_net
    [output_of $spine] connect $spine_out($segment)
  }

  # Sort the sinks into columns by their place, and by kind.
  set column_sinks [dict create]
  foreach sink $sinks {
    set x [lindex [sink_point $sink] 0]
    set column [expr {min($columns - 1, max(0, int(($x - $::core_left) / $column_width)))}]
    set inst [$sink getInst]
    if {[large_gate $sink]} {
      $sink connect $spine_out([segment_of $x])
      set gate_net [[[$sink getInst] findITerm GCLK] getNet]
      set gate_name clk_[string map {. _ [ _ ] _ \\ {}} [[$sink getInst] getName]]
      set gate_sinks [sinks_of $gate_net NULL]
      foreach gate_sink $gate_sinks {
        $gate_sink disconnect
      }
      lassign [sink_point $sink] gate_x gate_y
      set driver [trunk_cell $::env(CLOCK_TAP_CELL) ${gate_name}_driver [expr {$gate_x + 6.0}] $gate_y quiet]
      set driver_net [new_net ${gate_name}_driver_net]
      [input_of $driver] connect $gate_net
      [output_of $driver] connect $driver_net

      # Gates below the large gate take the place of leaves on its driver, so that their registers
      # see no more levels than the others.
      set registers {}
      set nested 0
      foreach gate_sink $gate_sinks {
        if {[string match *dlclkp* [[[$gate_sink getInst] getMaster] getName]]} {
          $gate_sink connect $driver_net
          incr nested
        } else {
          lappend registers $gate_sink
        }
      }
      set leaves [expr {$registers eq {} ? {} : [build_leaves $registers $gate_name 1]}]
      foreach leaf $leaves {
        [input_of [lindex $leaf 2]] connect $driver_net
      }
      puts "clock trunk: $label spine drives the gate [[$sink getInst] getName], on [llength $leaves] leaves and $nested gates"
      continue
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set kind [gate_kind $inst]
    } else {
      set kind register
    }
    dict lappend column_sinks $column,$kind $sink
  }

  for {set column 0} {$column < $columns} {incr column} {
    if {[llength [dict keys $column_sinks $column,*]] == 0} {
      continue
    }
    set report "clock trunk: $label column $column"
    set loads {}

    foreach kind {gate buffered_gate macro_gate} {
      if {[dict exists $column_sinks $column,$kind]} {
        set leaves [build_leaves [dict get $column_sinks $column,$kind] clk_${label}_${column}_$kind]
        set loads [concat $loads $leaves]
        append report ", [llength [dict get $column_sinks $column,$kind]] [string map {_ { }} $kind]s on [llength $leaves] leaves"
      }
    }

    if {[dict exists $column_sinks $column,register]} {
      set leaves [build_leaves [dict get $column_sinks $column,register] clk_${label}_${column}_register 1]
      set delays 0
      foreach group [leaf_groups $leaves $::env(CLOCK_DELAY_MAX_LEAVES)] {
        lassign [centre $group] x y
        set delay [trunk_cell $::env(CLOCK_DELAY_CELL) clk_${label}_${column}_delay_$delays $x $y quiet]
        set delay_net [new_net clk_${label}_${column}_delay_${delays}_net]
        [output_of $delay] connect $delay_net
        foreach leaf $group {
          [input_of [lindex $leaf 2]] connect $delay_net
        }
        lappend loads [list $x $y $delay]
        incr delays
      }
      append report ", [llength [dict get $column_sinks $column,register]] registers on [llength $leaves] leaves"
    }

    # Drive each group of nearby loads from a tap of its own on the spine.
    set taps 0
    foreach group [leaf_groups $loads $::env(CLOCK_TAP_MAX_LOADS)] {
      lassign [centre $group] x y
      set tap [trunk_cell $::env(CLOCK_TAP_CELL) clk_${label}_tap_${column}_$taps $x [expr {$trunk_y + $offset}] quiet]
      set tap_net [new_net clk_${label}_tap_${column}_${taps}_net]
      lappend trunk_net_names [$tap_net getName]
      [input_of $tap] connect $spine_out([segment_of $x])
      [output_of $tap] connect $tap_net
      foreach load $group {
        [input_of [lindex $load 2]] connect $tap_net
      }
      incr taps
    }
    append report ", $taps taps"
    puts $report
  }

  # Remove the segments that no column feeds, which would switch on every edge and load the riser.
  for {set segment 0} {$segment < $segments} {incr segment} {
    if {[llength [$spine_out($segment) getITerms]] > 1} {
      continue
    }
    set name clk_${label}_spine_$segment
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
    odb::dbNet_destroy $spine_out($segment)
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $name]
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets ${name}_net]
    set trunk_net_names [lsearch -all -inline -not -exact $trunk_net_names ${name}_net]
    puts "clock trunk: $name drives nothing and is removed"
  }
}

# Route the trunk's long nets at twice the width and spacing.
create_ndr -name clock_trunk -width {met1:met5 *2} -spacing {met1:met5 *2}
foreach net_name $trunk_net_names {
  assign_ndr -ndr clock_trunk -net $net_name
}

# Keep the other clocks' trees, and build nothing more.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -keep_tree"
puts "clock trunk: [llength $::trunk_cells] cells on core_clk"

detailed_placement

# Delay the leaves that come early by the placement's estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_pads.tcl
detailed_placement

set_dont_touch $::trunk_cells
set_dont_touch [concat $::trunk_nets [$ranging_net getName]]
