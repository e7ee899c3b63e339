# Cells that drive nothing

set check_name unloaded_cells
proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

foreach name {CHECK_PLATFORM CHECK_KIT CHECK_DEF} {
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

# Judge every cell with an output but the spares, the tie cells, the physical cells and the loads
# that antenna repair adds to a net (antload), and count a cell whose outputs reach no other pin or
# port.
set judged 0
set unloaded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(spare_|antload)} [$inst getName]] || [regexp {__(conb|fill|tapvpwrvgnd|decap|diode)} $master]} {
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$outputs == 0} {
    continue
  }
  incr judged
  if {$loads == 0} {
    lappend unloaded [list [$inst getName] $master]
  }
}
if {$judged == 0} {
  fail "no cell with an output in the layout"
}

# list them, clock cells apart
set clock 0
foreach entry $unloaded {
  lassign $entry name master
  set kind [expr {[regexp {__(clkbuf|clkinv|clkdlybuf|dlclkp|sdlclkp)} $master] ? "clock" : "logic"}]
  if {$kind eq "clock"} {
    incr clock
  }
  puts [format "%s: %s cell %s (%s) drives nothing" $check_name $kind $name $master]
}
puts "$check_name: [llength $unloaded] of $judged cells drive nothing, $clock of them clock cells"
puts "FIGURE unloaded_cells [llength $unloaded]"
puts "FIGURE unloaded_clock_cells $clock"
if {[llength $unloaded] > 0} {
  fail "[llength $unloaded] cells drive nothing"
}
puts "$check_name: PASS"
