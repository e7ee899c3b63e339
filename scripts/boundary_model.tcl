# Boundary timing of the block or its model

set check_name boundary_model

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
  puts "$::check_name: reading $path"
  return $path
}

set side [setting BOUNDARY_SIDE]
set corner [setting CHECK_CORNER]
set mode [setting CHECK_MODE]
set work [setting CHECK_WORK]
file mkdir $work
if {$side ni {netlist model}} {
  fail "unknown side $side (netlist or model)"
}
puts "$check_name: $side at $corner, $mode mode"

# List the port groups with their clock, their kind and their ports.
set groups {
  rx_lanes      rx_fclk  input  {rx_i[*] rx_q[*] rx_ovr}
  lb_lanes      lb_fclk  input  {lb_i[*] lb_q[*] lb_ovr}
  pps_in        core_clk input  {pps_in}
  ahb_inputs    hclk     input  {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}
  hresetn       hclk     input  {hresetn}
  core_outputs  core_clk output {mod_epoch mod_chip lb_adc_en}
  ahb_outputs   hclk     output {hrdata[*] hreadyout hresp irq}
  scan_in_core  core_clk input  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
  scan_in_hclk  hclk     input  {scan_in[6]}
  scan_in_rx    rx_fclk  input  {scan_in[7]}
  scan_out_core core_clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
  scan_out_hclk hclk     output {scan_out[6]}
  scan_out_lb   lb_fclk  output {scan_out[7]}
}

# Read the cells, which also drive the ports on the model side.
read_liberty [input_file [setting CHECK_LIBS]/sky130_fd_sc_hd__$corner.lib]
set netlist [input_file [setting BOUNDARY_NETLIST]]

# Link the routed netlist with the SRAM views.
if {$side eq "netlist"} {
  set macro_libs [glob -nocomplain [setting CHECK_KIT]/*.lib]
  if {[llength $macro_libs] == 0} {
    fail "no SRAM views in [setting CHECK_KIT]"
  }
  foreach lib $macro_libs {
    read_liberty [input_file $lib]
  }
  read_verilog $netlist
  if {[catch {link_design twtt} linked] || !$linked} {
    fail "cannot link twtt from $netlist"
  }
}

# Link one instance of the model in a wrapper with the netlist's ports.
if {$side eq "model"} {
  set model [input_file [setting BOUNDARY_MODEL]]
  read_liberty $model
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $file
  if {[llength $ports] == 0} {
    fail "no ports in $netlist"
  }
  set names [lmap port $ports {lindex $port 2}]
  set wrapper [file join $work wrapper.$corner.$mode.v]
  set file [open $wrapper w]
  puts $file "module twtt_boundary ([join $names {, }]);"
  foreach port $ports {
    puts $file "  [join [lrange $port 0 1]] [lindex $port 2];"
  }
  puts $file "  twtt block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $file endmodule
  close $file
  read_verilog $wrapper
  if {[catch {link_design twtt_boundary} linked] || !$linked} {
    fail "the model [file tail $model] does not link into a wrapper with the netlist's [llength $ports] ports"
  }
  puts "$check_name: model library [lmap library [get_libs twtt_*] {get_name $library}]"
}

# Take the clocks, uncertainties, case analysis, drive, load and derates from the mode's constraints.
# The model's setup and hold arcs hold the block's derates and its clock-to-output arcs do not,
# and the timer derates only a model's delay arcs, so the same derates apply on both sides, as at
# the chip top. The SRAMs' own derates apply on the netlist side only, since the model holds them.
set sdc [input_file [setting CHECK_SDC]]
set kept {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate}
set commands {}
set file [open $sdc]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[lindex [split $line] 0] ni $kept} {
    continue
  }
  if {$side eq "model" && [string match "set_timing_derate*get_lib_cells*" $line]} {
    continue
  }
  lappend commands $line
}
close $file
puts "$check_name: [llength $commands] commands taken from [file tail $sdc]"
foreach command $commands {
  eval $command
}

# Count every input and output from the clock edge at its port.
foreach {name clock kind patterns} $groups {
  set ports [get_ports $patterns]
  if {$kind eq "input"} {
    set_input_delay 0.0 -clock $clock $ports
  } else {
    set_output_delay 0.0 -clock $clock $ports
  }
}
set_propagated_clock [all_clocks]

# Read the corner's parasitics, which every port net must carry.
if {$side eq "netlist"} {
  read_spef [input_file [setting BOUNDARY_SPEF]]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the parasitic annotation report"
  }
  set bare_ports {}
  foreach line [lsearch -all -inline -regexp [split $annotation \n] {^\s*[^\s/]+\s*$}] {
    set name [string trim $line]
    # An unread input drives no pin, so it has no wire to extract and no arc to compare.
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      puts "$check_name: $name drives nothing and carries no parasitics"
      continue
    }
    lappend bare_ports $name
  }
  if {[llength $bare_ports] > 0} {
    fail "ports without parasitics: [join $bare_ports]"
  }
  puts "$check_name: $unannotated internal drivers without parasitics, every port annotated"
}

# Convert the timer's seconds.
proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Return the setup or hold time of one input edge, or nothing without a path. Each figure counts
# from the ideal clock edge, so it holds the driving cell's delays into the data and clock pins,
# and the model's pin capacitances are judged with its arcs.
proc input_arc {port clock edge check} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $path_delay]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set data [ns [$end data_arrival_time]]
  set latency [ns [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]]
  if {$check eq "setup"} {
    return [expr {$data - $latency + [ns [$end margin]]}]
  }
  return [expr {$latency + [ns [$end margin]] - $data}]
}

# Return the clock-to-output delay of one output from the rising clock edge, or nothing without a path.
proc output_arc {port clock path_delay} {
  set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $path_delay]
  if {[llength $ends] == 0} {
    return {}
  }
  return [ns [[lindex $ends 0] data_arrival_time]]
}

# Time every port of every group and keep the worst.
set results [file join $work boundary_model.$side.$corner.$mode.txt]
set out [open $results.new w]
foreach {name clock kind patterns} $groups {
  set checks [expr {$kind eq "input" ? {setup hold} : {max min}}]
  foreach check $checks {
    set worst {}
    set worst_port {}
    set timed 0
    set ports [get_ports $patterns]
    foreach port $ports {
      if {$kind eq "input"} {
        set values [concat [input_arc $port $clock rise $check] [input_arc $port $clock fall $check]]
        set value [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
      } else {
        set value [output_arc $port $clock $check]
      }
      if {$value eq ""} {
        continue
      }
      incr timed
      if {$worst eq "" || ($check eq "min" ? $value < $worst : $value > $worst)} {
        set worst $value
        set worst_port [get_full_name $port]
      }
    }
    if {$timed == 0} {
      puts [format "%s: %-13s %-5s no path from %d ports" $check_name $name $check [llength $ports]]
      puts $out [list $name $clock $check 0 [llength $ports] none none]
    } else {
      puts [format "%s: %-13s %-5s %8.4f ns at %s, %d of %d ports timed" $check_name $name $check $worst $worst_port $timed [llength $ports]]
      puts $out [list $name $clock $check $timed [llength $ports] [format %.4f $worst] $worst_port]
    }
  }
}
close $out
file rename -force $results.new $results
puts "$check_name: wrote [file tail $results]"
