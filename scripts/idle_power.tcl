# Idle over full-load power

set check_name idle_power
source [file join [file dirname [info script]] routed_design.tcl]
package require json
set limit [setting IDLE_POWER_MAX_PCT]
set scope [setting POWER_VCD_SCOPE]
set design_pins [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]

# Read one window's activity and return the standard-cell power in watts.
proc window_power {name vcd} {
  sta::redirect_string_begin
  read_vcd -scope $::scope [input_file $vcd]
  set log [sta::redirect_string_end]
  puts [string trim $log]

  # A clock whose dumped period is off by more than a tenth means a window or time unit read wrongly.
  if {[regexp {vcd period \S+ differs} $log]} {
    fail "a clock in $vcd does not run at its constrained period"
  }

  # Read the window again without a clock that it leaves stopped (lb_fclk outside calibration),
  # because the timer otherwise runs that clock's network at its constrained rate.
  set stopped {}
  foreach {match clock} [regexp -all -inline {clock (\S+) pin \S+ has no vcd transitions} $log] {
    lappend stopped $clock
  }
  if {[llength $stopped] > 0} {
    puts "$::check_name: $name window: [join $stopped {, }] stopped, so its network is taken from the dump"
    delete_clock [get_clocks $stopped]
    sta::redirect_string_begin
    read_vcd -scope $::scope $vcd
    set log [sta::redirect_string_end]
    puts [string trim $log]
  }

  # count the annotated pins
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
    fail "cannot read the annotation count of $vcd"
  }
  set coverage [expr {100.0 * $annotated / $::design_pins}]
  puts [format "$::check_name: %s window, %d of %d pins annotated (%.1f%%)" $name $annotated $::design_pins $coverage]
  if {$coverage < 90.0} {
    fail [format "the %s window annotates only %.1f%% of the pins" $name $coverage]
  }

  # sum the groups of the power report
  report_power
  sta::redirect_string_begin
  report_power -format json -digits 6
  set groups [json::json2dict [sta::redirect_string_end]]
  foreach group {Total Macro Pad Clock} {
    if {![dict exists $groups $group total]} {
      fail "no $group row in the power report"
    }
  }
  set total [dict get $groups Total total]
  set cells [expr {$total - [dict get $groups Macro total] - [dict get $groups Pad total]}]
  puts [format "$::check_name: %s window, %.3f mW of cells (clock tree %.3f mW), %.3f mW of macros" \
    $name [expr {$cells * 1e3}] [expr {[dict get $groups Clock total] * 1e3}] [expr {[dict get $groups Macro total] * 1e3}]]
  set ::clock_power [dict get $groups Clock total]
  if {!($cells > 0.0)} {
    fail "no standard-cell power in the $name window"
  }
  return $cells
}

# compare the two windows
set load [window_power load [setting POWER_LOAD_VCD]]
set load_clock $::clock_power
set idle [window_power idle [setting POWER_IDLE_VCD]]
set idle_clock $::clock_power
set ratio [expr {100.0 * $idle / $load}]
puts [format "FIGURE load_cell_power_mw_%s %.3f" $corner_short [expr {$load * 1e3}]]
puts [format "FIGURE idle_cell_power_mw_%s %.3f" $corner_short [expr {$idle * 1e3}]]
puts [format "FIGURE load_clock_share_pct_%s %.1f" $corner_short [expr {100.0 * $load_clock / $load}]]
puts [format "FIGURE idle_clock_share_pct_%s %.1f" $corner_short [expr {100.0 * $idle_clock / $idle}]]
puts [format "FIGURE idle_power_pct_%s %.1f" $corner_short $ratio]

# Judge the ratio only at the specification's corner, and report it at the others.
if {![setting POWER_JUDGED]} {
  puts [format "$check_name: %s reported, idle power %.1f%% of full load (judged at another corner)" $corner $ratio]
  exit 0
}
foreach {name figure aim} [list full_load [expr {$load * 1e3}] [setting POWER_LOAD_AIM_MW] idle [expr {$idle * 1e3}] [setting POWER_IDLE_AIM_MW]] {
  if {$figure > $aim} {
    puts [format "$check_name: AIM MISS %s %.3f mW over the aim of %s mW" $name $figure $aim]
  } else {
    puts [format "$check_name: aim met, %s %.3f mW within %s mW" $name $figure $aim]
  }
}
if {$ratio > $limit} {
  fail [format "idle power is %.1f%% of full load at %s, over %s%%" $ratio $corner $limit]
}
puts [format "$check_name: PASS, idle power %.1f%% of full load at %s, within %s%%" $ratio $corner $limit]
