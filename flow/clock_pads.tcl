# core_clk leaf padding

# Delay the leaves that come early by the estimated arrival at the registers behind them, with a
# chain of small buffers in front of each, so that light loads do not become skew. The parasitics
# must be estimated before this runs.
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
    if {[string match sky130_sram_* [[$sink getMaster] getName]]} {
      continue
    }
    if {[string match *dlclkp* [[$sink getMaster] getName]] || [string match clk_* [$sink getName]]} {
      set arrival [register_arrival $sink]
    } else {
      set arrival [get_property [get_pins [$sink getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Pad the leaves, and the gates that hang on a large gate's driver in place of leaves, whose
# registers would otherwise stay the earliest of the tree.
proc pad_base {inst} {
  return [string map {. _ [ _ ] _ \$ _ \\ {}} [$inst getName]]
}

proc pad_input {inst} {
  set pin [$inst findITerm A]
  return [expr {$pin eq "NULL" ? [$inst findITerm CLK] : $pin}]
}

# Leave out the leaves of SRAM gates, which the trunk builds apart from the other gates. An SRAM's
# clock pin is timed by the macro's own setup and hold paths and is not counted in the skew.
proc drives_sram {inst} {
  foreach iterm [pad_sinks [[pad_output $inst] getNet]] {
    if {[string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Find the net ahead of a leaf's pads. A gate that took a pad in an earlier pass hangs on the pad's
# net, so it is found through its pads.
proc pad_source {inst} {
  set prefix "[pad_base $inst]_pad_"
  set net [[pad_input $inst] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string first $prefix [$driver getName]] != 0} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_.*_leaf_[0-9]+$} [$inst getName]]} {
    set gates [lmap iterm [pad_sinks [[pad_output $inst] getNet]] {expr {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
    if {[lsearch -exact [lmap gate $gates {drives_sram $gate}] 1] < 0} {
      lappend leaves $inst
    }
  } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
    set net [pad_source $inst]
    if {$net ne "NULL" && [regexp {^clk_.*_driver_net$} [$net getName]]} {
      lappend leaves $inst
    }
  }
}
set arrivals [lmap leaf $leaves {register_arrival $leaf}]
set sorted [lsort -real $arrivals]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_PAD_TARGET_PCT) / 100)}]]
set pad_master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set padded 0
set upsized 0
set unpadded 0
set sizes $::env(CLOCK_LEAF_SIZES)
foreach leaf $leaves arrival $arrivals {
  # Take the last pad off a leaf that comes late, or else size it up by one size.
  set late [expr {$arrival > $target + $::env(CLOCK_SIZE_UP_NS)}]
  set last -1
  while {[$block findInst [pad_base $leaf]_pad_[expr {$last + 1}]] ne "NULL"} {
    incr last
  }
  if {$late && $last >= 0} {
    set pad [$block findInst [pad_base $leaf]_pad_$last]
    set pad_net [[pad_output $pad] getNet]
    set source [[$pad findITerm A] getNet]
    set input [pad_input $leaf]
    unset_dont_touch [list [$leaf getName] [$pad getName] [$source getName]]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $input connect $source
    set_dont_touch [list [$leaf getName] [$source getName]]
    incr unpadded
    continue
  }
  set size [lsearch $sizes [[$leaf getMaster] getName]]
  if {$late && $size >= 0 && $size < [llength $sizes] - 1} {
    unset_dont_touch [$leaf getName]
    $leaf swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    set_dont_touch [$leaf getName]
    incr upsized
    continue
  }

  set count [expr {min($::env(CLOCK_PAD_MOST), int(($target - $arrival) / $::env(CLOCK_PAD_STEP_NS)))}]
  if {$count <= 0} {
    continue
  }
  set input [pad_input $leaf]
  set source [$input getNet]
  set held [list [$leaf getName] [$source getName]]
  unset_dont_touch $held
  $input disconnect
  lassign [$leaf getLocation] x y
  set first 0
  while {[$block findInst [pad_base $leaf]_pad_$first] ne "NULL"} {
    incr first
  }
  for {set index $first} {$index < $first + $count} {incr index} {
    set pad [odb::dbInst_create $block $pad_master [pad_base $leaf]_pad_$index]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block [pad_base $leaf]_pad_${index}_net]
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
puts [format "clock pads: leaf arrivals %.3f to %.3f ns, %d leaves padded, %d pads taken off and %d leaves sized up towards %.3f ns" \
  [lindex $sorted 0] [lindex $sorted end] $padded $unpadded $upsized $target]
