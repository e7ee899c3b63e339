# ADC lane spread

set check_name lane_spread
source [file join [file dirname [info script]] routed_design.tcl]
set limit [setting LANE_SPREAD_MAX_NS]

# Follow one lane from its port to the capture flop, through buffers only.
proc capture_end {port_name clock_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    error "no port $port_name"
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] != 1} {
    error "$port_name reaches [llength $ends] registers, not exactly its capture flop"
  }
  set end [lindex $ends 0]
  set endpoint [get_full_name [get_property $end endpoint]]
  if {![string match */D $endpoint]} {
    error "$port_name ends at $endpoint, not at a flop's D pin"
  }
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || [get_full_name $clock] ne $clock_name} {
    error "the capture flop of $port_name is not clocked by $clock_name"
  }
  # Pass the port buffer, which hold repair may have sized into any buffer or delay cell.
  foreach point [lrange [get_property $end points] 1 end-1] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set master [get_property $cell ref_name]
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
      error "$port_name passes [get_full_name $cell] ($master) ahead of its capture flop"
    }
  }
  return [list [get_property $end endpoint] [get_property $end endpoint_clock_pin]]
}

# Time one data edge from the port to D.
proc data_delay {port_name dpin edge} {
  set ends [find_timing_paths -from [get_ports $port_name] -${edge}_to $dpin -path_delay max]
  if {[llength $ends] != 1} {
    fail "no $edge path from $port_name to [get_full_name $dpin]"
  }
  set points [get_property [lindex $ends 0] points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

set misses 0
foreach {port_group clock_name} {rx rx_fclk lb lb_fclk} {
  set lanes {}
  foreach bus {i q} {
    for {set bit 0} {$bit < 10} {incr bit} {
      lappend lanes "${port_group}_$bus\[$bit\]"
    }
  }
  lappend lanes ${port_group}_ovr

  # measure every lane of the port
  puts "$check_name: $port_group port, [llength $lanes] lanes on $clock_name, late arrivals at $corner"
  puts [format "%-10s %-36s %8s %8s %8s %8s %8s" lane "capture flop" clock "data r" "data f" "off r" "off f"]
  set offsets {rise {} fall {}}
  foreach lane $lanes {
    if {[catch {capture_end $lane $clock_name} found]} {
      puts "$check_name: MISS $found"
      incr misses
      continue
    }
    lassign $found dpin clock_pin
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set row [list $lane [get_full_name [get_cells -of_objects $clock_pin]] $clock_arrival]
    set offset_row {}
    foreach edge {rise fall} {
      set delay [data_delay $lane $dpin $edge]
      lappend row $delay
      lappend offset_row [expr {$clock_arrival - $delay}]
      dict lappend offsets $edge [expr {$clock_arrival - $delay}]
    }
    puts [format "%-10s %-36s %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$row {*}$offset_row]
  }

  # judge the spread of each data edge
  foreach edge {rise fall} {
    set values [dict get $offsets $edge]
    if {[llength $values] < 2} {
      puts "$check_name: MISS $port_group port, too few lanes measured for a spread"
      incr misses
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {[llength $values] == [llength $lanes]} {
      puts [format "FIGURE lane_spread_%s_%s_%s_ns %.3f" $port_group $corner_short $edge $spread]
    } else {
      puts [format "$check_name: %s port, %s data: %.3f ns over only %d of %d lanes, no figure" \
        $port_group $edge $spread [llength $values] [llength $lanes]]
    }
    if {$spread > $limit} {
      puts [format "$check_name: MISS %s port, %s data at %s: spread %.3f ns over %.3f ns" $port_group $edge $corner $spread $limit]
      incr misses
    } else {
      puts [format "$check_name: %s port, %s data at %s: spread %.3f ns within %.3f ns" $port_group $edge $corner $spread $limit]
    }
  }
}

if {$misses > 0} {
  fail "$misses misses at $corner"
}
puts "$check_name: PASS at $corner"
