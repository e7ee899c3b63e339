# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap each flop for its scan twin under the same name, so that registers keep their names.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix flop]} {
    continue
  }
  set twin [$db findMaster "${prefix}s$flop"]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "[$inst getName] ($name) has no scan twin"
  }
  set instance_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

# Move the test enable of every clock gate that synthesis tied low onto scan_en, so that scan
# shift clocks every flop behind the gate. scan_en rather than scan_mode, because in capture
# these gates must still act on their enables, as the registers' enables do in the RTL.
set moved 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq "NULL"} {
    $sce connect $scan_en_net
    incr moved
    continue
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set pin [[$driver getMTerm] getName]
    if {[string match *conb* [[[$driver getInst] getMaster] getName]]} {
      if {$pin ne "LO"} {
        utl::error FLW 912 "[$inst getName] has its test enable tied high"
      }
      $sce disconnect
      $sce connect $scan_en_net
      lappend tie_nets $net
      incr moved
    }
  }
}

# remove tie nets left with no load
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}
puts "Scan: $moved clock gate test enables moved from a tie to scan_en"
