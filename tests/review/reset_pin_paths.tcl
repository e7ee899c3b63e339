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

# Drop the gate reset's core reset input for the pin paths. It cannot move the gate reset while
# core_srst_n is still high, which it is when core_rst_n falls.
set gate_logic [get_cells -quiet spare_22_o21ai_1]
if {[llength $gate_logic] == 1} {
  set_false_path -through [get_pins spare_22_o21ai_1/B1] -to [get_ports {lb_adc_en mod_epoch mod_chip}]
}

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

# report the gate reset's assertion into each gate's enable
foreach gate {u_ranging_gate.u_cell u_epoch.u_event_gate.u_cell u_epoch.u_count_gate.u_cell} {
  set ends [find_timing_paths -path_delay $delay -from [get_cells {core_srst_n$_DFF_P_}] -to [get_pins $gate/GATE] -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "$check_name: no path from core_srst_n to $gate"
    continue
  }
  set end [lindex $ends 0]
  puts [format "%s: core_srst_n to %s/GATE, %s slack %.3f ns" $check_name $gate $delay [get_property $end slack]]
  report_checks -path_delay $delay -from [get_cells {core_srst_n$_DFF_P_}] -to [get_pins $gate/GATE] -digits 3
}

puts "$check_name: [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
