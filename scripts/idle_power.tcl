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
  if {!($cells > 0.0)} {
    fail "no standard-cell power in the $name window"
  }
  return $cells
}

# compare the two windows
set load [window_power load [setting POWER_LOAD_VCD]]
set idle [window_power idle [setting POWER_IDLE_VCD]]
set ratio [expr {100.0 * $idle / $load}]
puts [format "FIGURE load_cell_power_mw %.3f" [expr {$load * 1e3}]]
puts [format "FIGURE idle_cell_power_mw %.3f" [expr {$idle * 1e3}]]
puts [format "FIGURE idle_power_pct %.1f" $ratio]
if {$ratio > $limit} {
  fail [format "idle power is %.1f%% of full load, over %s%%" $ratio $limit]
}
puts [format "$check_name: PASS, idle power %.1f%% of full load, within %s%%" $ratio $limit]
