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
