# core_clk leaf padding

# Delay the leaves that come early by the estimated arrival at the registers behind them, with one
# delay cell in front of each, so that light loads do not become skew. The parasitics must be
# estimated before this runs.
set block [ord::get_db_block]

proc pad_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc pad_sinks {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![$iterm isSpecial] ? $iterm : [continue]}}]
}

proc register_arrival {inst} {
  set latest 0.0
  foreach iterm [pad_sinks [[pad_output $inst] getNet]] {
    set sink [$iterm getInst]
    if {[string match *dlclkp* [[$sink getMaster] getName]] || [string match clk_* [$sink getName]]} {
      set arrival [register_arrival $sink]
    } else {
      set arrival [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Take the last pad off a leaf and join the leaf to the pad's source.
proc remove_pad {leaf pad} {
  set pad_net [[pad_output $pad] getNet]
  set source [[$pad findITerm A] getNet]
  set input [$leaf findITerm A]
  unset_dont_touch [list [$leaf getName] [$pad getName] [$source getName]]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $source
  set_dont_touch [list [$leaf getName] [$source getName]]
}

proc last_pad {leaf} {
  set block [ord::get_db_block]
  set last -1
  while {[$block findInst [$leaf getName]_pad_[expr {$last + 1}]] ne "NULL"} {
    incr last
  }
  return [expr {$last < 0 ? "NULL" : [$block findInst [$leaf getName]_pad_$last]}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_.*_leaf_[0-9]+$} [$inst getName]]} {
    lappend leaves $inst
  }
}

# On the global routes, start again from the bare trunk, since the placement's estimate misplaced
# the late end by up to 0.3 ns.
set stripped 0
if {$::clock_pads_stage eq "routes"} {
  foreach leaf $leaves {
    while {[set pad [last_pad $leaf]] ne "NULL"} {
      remove_pad $leaf $pad
      incr stripped
    }
  }
}
set arrivals [lmap leaf $leaves {register_arrival $leaf}]
set sorted [lsort -real $arrivals]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_PAD_TARGET_PCT) / 100)}]]

# Return the leaves in the subtree that a trunk buffer drives.
proc leaves_below {inst} {
  set found {}
  foreach iterm [pad_sinks [[pad_output $inst] getNet]] {
    set sink [$iterm getInst]
    if {[regexp {^clk_.*_leaf_[0-9]+$} [$sink getName]] || ([string match *_driver [$inst getName]] && [string match *dlclkp* [[$sink getMaster] getName]])} {
      lappend found $sink
    } elseif {[string match clk_* [$sink getName]] || [string match *dlclkp* [[$sink getMaster] getName]]} {
      set found [concat $found [leaves_below $sink]]
    }
  }
  return $found
}

# Sort the trunk's buffers by level, with the largest size each was built at.
set trunk_sizes $::env(CLOCK_TRUNK_SIZES)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(ranging|free)_(riser|spine_[0-9]+)$} $name]} {
    lappend trunk_order(0) [list $inst [lindex $trunk_sizes end]]
  } elseif {[regexp {^clk_(ranging|free)_tap_} $name] || [regexp {^clk_.*_driver$} $name]} {
    lappend trunk_order(1) [list $inst [lindex $trunk_sizes end]]
  } elseif {[regexp {^clk_.*_delay_[0-9]+$} $name]} {
    lappend trunk_order(2) [list $inst $::env(CLOCK_DELAY_CELL)]
  } elseif {[string match clockgate* $name] && [string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend trunk_order(3) [list $inst [[$inst getMaster] getName]]
  }
}

proc latest_below {leaves} {
  return [tcl::mathfunc::max {*}[lmap leaf $leaves {register_arrival $leaf}]]
}

# Step a buffer's cell along the sizes, and keep the step only if the leaves below it stay on the
# right side of a bound.
proc resize_step {inst sizes step leaves bound} {
  set size [lsearch $sizes [[$inst getMaster] getName]]
  set previous [$inst getMaster]
  set before [latest_below $leaves]
  unset_dont_touch [$inst getName]
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+$step]]
  set latest [latest_below $leaves]

  # A smaller gate with a light load can be faster, which would widen the skew.
  set kept [expr {$step < 0 ? $latest <= $bound && $latest >= $before : $latest < $bound}]
  if {!$kept} {
    $inst swapMaster $previous
  }
  set_dont_touch [$inst getName]
  return $kept
}

# On the global routes, size the delay buffers and the inferred gates down, each by as many steps
# as keep every register below it a margin inside the target and none earlier, so that early
# branches lose delay in smaller cells rather than gain it in pads. The risers, spines and taps drive long wires, whose
# delay the estimate misjudged by up to 0.2 ns for a small driver, so they keep their size.
set downsized 0
foreach level [expr {$::clock_pads_stage eq "routes" ? $::env(CLOCK_RESIZE_LEVELS) : {}}] {
  if {![info exists trunk_order($level)]} {
    continue
  }
  set sizes [expr {$level == 3 ? $::env(CLOCK_GATE_SIZES) : $trunk_sizes}]
  foreach entry $trunk_order($level) {
    lassign $entry inst built
    set below [expr {$level == 3 ? [list $inst] : [leaves_below $inst]}]
    if {$below eq {}} {
      continue
    }
    while {[lsearch $sizes [[$inst getMaster] getName]] > 0 \
      && [resize_step $inst $sizes -1 $below [expr {$target - $::env(CLOCK_TRUNK_MARGIN_NS)}]]} {
      incr downsized
    }
  }
}
set arrivals [lmap leaf $leaves {register_arrival $leaf}]

set padded 0
set upsized 0
set unpadded 0
set sizes $::env(CLOCK_LEAF_SIZES)
foreach leaf $leaves arrival $arrivals {
  # Shorten the last pad of a leaf that comes late, or else size the leaf up, until it is in time.
  set pad_cells [dict keys $::env(CLOCK_PAD_CELLS)]
  set late [expr {$arrival > $target + $::env(CLOCK_SIZE_UP_NS)}]
  set changed 0
  while {$late} {
    set pad [last_pad $leaf]
    set size [lsearch $sizes [[$leaf getMaster] getName]]
    if {$pad ne "NULL"} {
      set step [lsearch $pad_cells [[$pad getMaster] getName]]
      if {$step > 0} {
        unset_dont_touch [$pad getName]
        $pad swapMaster [[ord::get_db] findMaster [lindex $pad_cells $step-1]]
        set_dont_touch [$pad getName]
      } else {
        remove_pad $leaf $pad
      }
      incr unpadded
    } elseif {$size >= 0 && $size < [llength $sizes] - 1} {
      unset_dont_touch [$leaf getName]
      $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
      set_dont_touch [$leaf getName]
      incr upsized
    } else {
      break
    }
    set changed 1
    set late [expr {[register_arrival $leaf] > $target + $::env(CLOCK_SIZE_UP_NS)}]
  }
  if {$changed} {
    continue
  }

  # Take the longest delay cell that keeps the leaf within the size-up margin of the target.
  set pad_cell ""
  foreach {cell delay} $::env(CLOCK_PAD_CELLS) {
    if {$delay <= $target - $arrival + $::env(CLOCK_SIZE_UP_NS)} {
      set pad_cell $cell
    }
  }
  if {$pad_cell eq ""} {
    continue
  }
  set input [$leaf findITerm A]
  set source [$input getNet]
  set held [list [$leaf getName] [$source getName]]
  unset_dont_touch $held
  $input disconnect
  lassign [$leaf getLocation] x y
  set first 0
  while {[$block findInst [$leaf getName]_pad_$first] ne "NULL"} {
    incr first
  }
  for {set index $first} {$index < $first + 1} {incr index} {
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] [$leaf getName]_pad_$index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block [$leaf getName]_pad_${index}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm A] connect $source
    [pad_output $pad] connect $pad_net
    set source $pad_net
    set_dont_touch [$pad getName]
  }
  $input connect $source
  set_dont_touch $held
  incr padded
}
puts [format "clock pads: %d pads taken off, leaf arrivals %.3f to %.3f ns, %d trunk steps down, %d leaves padded, %d pads shortened or taken off and %d leaves sized up towards %.3f ns" \
  $stripped [lindex $sorted 0] [lindex $sorted end] $downsized $padded $unpadded $upsized $target]
