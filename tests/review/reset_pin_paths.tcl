# Core reset paths through clear and preset arcs

set check_name reset_pin_paths
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. scripts routed_design.tcl]
set delay [setting PATHS_DELAY]
set budget [setting PIN_BUDGET_NS]
set failed 0

# Time through the registers' reset-to-output arcs, which the timer leaves out by default.
set ::sta_preset_clear_arcs_enabled 1
catch {sta::set_preset_clr_arcs_enabled 1}

# report each pin's fall after core_rst_n against the budget
if {$delay eq "max"} {
  foreach port {lb_adc_en mod_epoch mod_chip} {
    set ends [find_timing_paths -path_delay max -from [get_ports core_rst_n] -to [get_ports $port] -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "$check_name: FAIL: no path from core_rst_n to $port"
      set failed 1
      continue
    }
    set end [lindex $ends 0]
    set arrival [expr {$budget - [get_property $end slack]}]
    set verdict [expr {[get_property $end slack] < 0 ? "FAIL" : "PASS"}]
    puts [format "%s: %s core_rst_n to %s at %.3f ns against %.1f ns (slack %.3f ns)" \
      $check_name $verdict $port $arrival $budget [get_property $end slack]]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    report_checks -path_delay max -from [get_ports core_rst_n] -to [get_ports $port] -digits 3
  }
}

# Report the gate reset's assertion into each gate's enable, from the clocked reset register that
# launches it and from the core reset port through the asynchronous stage, and fail on a path that
# misses.
set clocked [get_cells -quiet {u_core_rst.srst_n*}]
if {[llength $clocked] != 1} {
  fail "no single clocked reset register u_core_rst.srst_n"
}
# The constraints drop the hold checks of the asynchronous reset ports, so the port is timed for setup
# alone.
set sources [list [get_full_name $clocked] $clocked]
if {$delay eq "max"} {
  lappend sources core_rst_n [get_ports core_rst_n]
}
foreach gate {u_ranging_gate.u_cell u_epoch.u_event_gate.u_cell u_epoch.u_count_gate.u_cell} {
  foreach {label from} $sources {
    set ends [find_timing_paths -path_delay $delay -from $from -to [get_pins $gate/GATE] -group_path_count 1]
    if {[llength $ends] == 0} {
      puts "$check_name: FAIL: no path from $label to $gate/GATE"
      set failed 1
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "%s: %s %s to %s/GATE, %s slack %.3f ns" $check_name $verdict $label $gate $delay $slack]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    report_checks -path_delay $delay -from $from -to [get_pins $gate/GATE] -digits 3
  }
}

puts "$check_name: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
