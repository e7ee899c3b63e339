# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[string match 5_* $::env(REPORT_ODB)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {![string match 1_* $::env(REPORT_ODB)] && ![string match 2_* $::env(REPORT_ODB)] && ![string match 3_* $::env(REPORT_ODB)]} {
  set_propagated_clock [all_clocks]
}

# Sum the slack of every failing endpoint of one clock at one corner.
proc clock_slack {clock corner delay} {
  set worst ""
  set total 0.0
  set ends [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $ends]]
}

# summary by clock
puts "Summary: clock corner check worst_ns total_ns endpoints"
foreach clock {core_clk rx_fclk lb_fclk hclk} {
  lassign [clock_slack $clock slow max] worst total count
  puts [format "Summary: %-8s slow setup %8.3f %10.3f %6d" $clock $worst $total $count]
  lassign [clock_slack $clock fast min] worst total count
  puts [format "Summary: %-8s fast hold  %8.3f %10.3f %6d" $clock $worst $total $count]
}

# worst paths
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 2 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_clock_skew -setup -corner slow
report_clock_latency -clock core_clk -corner slow
