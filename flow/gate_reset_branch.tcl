# Clocked reset to the gate reset

# Take the gate reset's clocked term off the clocked reset's tree, where repair left it eight
# buffers deep, and drive it from the register's output through a buffer of its own. The gate
# reset clears the registers behind the gate enables, and through them it reached the ranging
# gate's enable after the gate's setup time at ss.
set block [ord::get_db_block]

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Tell whether a net reaches a register's clear or preset through repeaters alone.
proc reaches_clear {net depth} {
  if {$net eq "NULL" || $depth > 20} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      return 1
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && [reaches_clear [output_net $inst] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $::env(GATE_RESET_SOURCE)]
if {[llength $found] != 1} {
  error "gate_reset_branch: $::env(GATE_RESET_SOURCE) matches [llength $found] cells"
}
set source [$block findInst [lindex $found 0]]
set root [output_net $source]
lassign [$source getLocation] root_x root_y

# Walk the clocked reset's tree through repeaters, and collect each input of another cell on it whose
# output reaches a clear through repeaters: those cells form the gate reset.
set pins {}
set frontier [list $root 0]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend frontier [output_net $inst] [expr {[string match *inv* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
    } elseif {[reaches_clear [output_net $inst] 0]} {
      lappend pins $iterm $inverted
    }
  }
}
# Stop on any other count than the netlist's, since a cell that reached its clears only through
# logic would be passed over without a word, and the path left on the tree.
if {[llength $pins] / 2 != $::env(GATE_RESET_INPUTS)} {
  error "gate_reset_branch: [expr {[llength $pins] / 2}] gate reset inputs on the tree of [$source getName], expected $::env(GATE_RESET_INPUTS)"
}

# Stop unless the cell found is the one that clears a register of the gate reset, traced back from
# that register's clear through repeaters.
set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $::env(GATE_RESET_REGISTER)]
if {[llength $found] != 1} {
  error "gate_reset_branch: $::env(GATE_RESET_REGISTER) matches [llength $found] cells"
}
set net [[[$block findInst [lindex $found 0]] findITerm RESET_B] getNet]
while {[set driver [reset_driver $net]] ne "NULL" && [is_repeater [$driver getInst]]} {
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$driver eq "NULL" || [$driver getInst] ni [lmap {pin inverted} $pins {$pin getInst}]} {
  error "gate_reset_branch: the clear of [lindex $found 0] is not driven by a gate reset cell on the tree"
}

# one buffer, or an inverter where the tree carries the reset inverted, beside the register for
# each gate reset input
set released {}
foreach {pin inverted} $pins {
  set inst [$pin getInst]
  set label [string map {. _ [ _ ] _ $ _} [$inst getName]]_[[$pin getMTerm] getName]
  set master [[ord::get_db] findMaster [expr {$inverted ? $::env(GATE_RESET_INVERTER) : $::env(GATE_RESET_BUFFER)}]]
  set branch [odb::dbInst_create $block $master gate_reset_$label]
  $branch setLocation $root_x $root_y
  $branch setPlacementStatus PLACED
  set out [odb::dbNet_create $block gate_reset_${label}_net]
  [$branch findITerm A] connect $root
  [$branch findITerm [expr {$inverted ? "Y" : "X"}]] connect $out
  lappend released [$pin getNet]
  $pin disconnect
  $pin connect $out
  puts "gate_reset_branch: [$inst getName]/[[$pin getMTerm] getName] on [$out getName] ([expr {$inverted ? {inverted} : {true}}])"

  # Keep repair off the branch, which sees no timed path through the clears.
  set_dont_touch [list [$branch getName] [$out getName]]
}

# Remove the tree's repeaters that drove only those inputs, back towards the register.
while {[llength $released] > 0} {
  set released [lassign $released net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [reset_driver $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  puts "gate_reset_branch: [$inst getName] drove only the gate reset and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend released $input
}
