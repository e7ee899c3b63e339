# Macro gate reach

set check_name macro_gate_reach

proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing or empty input $path"
  }
  return $path
}

# read the layout on the kit's LEFs
set platform [setting CHECK_PLATFORM]
read_lef [input_file $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [input_file $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [glob -nocomplain [setting CHECK_KIT]/*.lef] {
  read_lef [input_file $lef]
}
puts "$check_name: reading [setting CHECK_DEF]"
read_def [input_file [setting CHECK_DEF]]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design was read"
}
set reach [expr {[info exists ::env(MACRO_GATE_REACH_UM)] ? $::env(MACRO_GATE_REACH_UM) : 60.0}]
set expected [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 6}]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Measure each macro's clk0 pin against the clock gate that drives it. The plan times the macro
# clock with the gate beside the pin, on about 10 fF of wire.
set macros 0
set far 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set pin [$inst findITerm clk0]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[$inst getName] has no connected clk0"
  }
  set driver ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *dlclkp* [[$driver getMaster] getName]]} {
    fail "[$inst getName] clk0 is not driven by a clock gate"
  }
  lassign [centre [$pin getBBox]] pin_x pin_y
  lassign [centre [$driver getBBox]] gate_x gate_y
  set distance [ord::dbu_to_microns [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]]
  puts [format "%s: %-40s %-32s %s %8.1f um from clk0" $check_name [$inst getName] [$driver getName] [$inst getOrient] $distance]
  if {$distance > $reach} {
    incr far
  }
}

if {$macros != $expected} {
  fail "$macros macros, expected $expected"
}
if {$far > 0} {
  fail "$far of $macros macro gates more than $reach um from their clk0 pin"
}
puts "$check_name: PASS, $macros macro gates within $reach um of their clk0 pin"
