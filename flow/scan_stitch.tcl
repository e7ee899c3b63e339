# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_DIR)/queries.tcl

proc is_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s\w*df} [[$inst getMaster] getName]]
}

# Mark a flop whose data comes straight from another domain, a port or a constant as a synchronizer's first stage.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set source [$iterm getInst]
    if {[string match *conb* [[$source getMaster] getName]]} {
      return 1
    }
    if {[is_flop $source] && [clock_root [$source findITerm CLK]] ne $domain} {
      return 1
    }
  }
  return 0
}

# Order flops in a serpentine over horizontal bands, so that each hop is short.
proc serpentine {insts} {
  set band [expr {int($::env(SCAN_BAND_UM) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Move a synchronizer's first stage away from the end of a chain.
proc safe_end {chain firsts} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $firsts} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  utl::error FLW 920 "a scan chain holds only synchronizer first stages"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# sort the scan flops by domain
set domains [dict create]
set firsts {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [[$inst findITerm SCE] getNet] eq "NULL"} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  dict lappend domains $domain $inst
  if {[first_stage $inst $domain]} {
    lappend firsts $inst
  }
}
dict for {domain insts} $domains {
  puts "Scan: [llength $insts] flops on $domain"
}
foreach domain [dict keys $domains] {
  if {$domain ni {core_clk hclk rx_fclk lb_fclk}} {
    utl::error FLW 921 "scan flops on an unknown clock root '$domain'"
  }
}

# cut core_clk into its chains
set core_chains $::env(SCAN_CORE_CHAINS)
set core [serpentine [dict get $domains core_clk]]
set length [expr {int(ceil(double([llength $core]) / $core_chains))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# add the hclk chain
lappend chains [serpentine [dict get $domains hclk]]

# Join rx_fclk and lb_fclk through a lockup latch on rx_fclk, which holds the last rx bit over the
# rx_fclk high phase.
set rx_part [safe_end [serpentine [dict get $domains rx_fclk]] $firsts]
set lb_part [serpentine [dict get $domains lb_fclk]]
set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup]
[$lockup findITerm D] connect [q_net [lindex $rx_part end]]
[$lockup findITerm GATE_N] connect [port_net rx_fclk]
set lockup_net [odb::dbNet_create $block scan_lockup_q]
[$lockup findITerm Q] connect $lockup_net
lassign [[lindex $rx_part end] getLocation] x y
$lockup setLocation $x $y
$lockup setPlacementStatus PLACED
lappend chains [concat $rx_part $lb_part]

# stitch each chain
set index 0
foreach chain $chains {
  set chain [safe_end $chain $firsts]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    if {[lindex $rx_part end] ne "" && $inst eq [lindex $lb_part 0] && $index == 7} {
      set previous $lockup_net
    }
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }

  # Free scan_out from its tie cell and hang it on the chain's last flop.
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {[string match *conb* [[$tie getMaster] getName]]} {
        $iterm disconnect
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts "Scan: chain $index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# remove ties that drive nothing
foreach inst [$block getInsts] {
  if {![string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# connect the supplies of the lockup latch
global_connect
