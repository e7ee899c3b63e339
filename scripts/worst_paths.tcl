# Worst path of each path group

set check_name worst_paths

# Let the port budgets follow the built tree, as in the layout flow and sign-off.
set ::clock_tree_built 1
source [file join [file dirname [info script]] routed_design.tcl]
set delay [setting PATHS_DELAY]
set mode [setting PATHS_MODE]

# Report one group's worst path, or say plainly that it has none.
proc group_path {name args} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    puts "GROUP $name: no path"
    return
  }
  set end [lindex $ends 0]
  puts [format "GROUP %s: slack %.3f ns, from %s to %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 {*}$args
}

# register sets
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
set core_flops {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match sky130_sram_* [get_property $cell ref_name]]} {
    lappend core_flops $cell
  }
}
set core_data {}
set core_resets {}
foreach pin [get_pins -of_objects $core_flops -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {$name in {RESET_B SET_B}} {
    lappend core_resets $pin
  } elseif {![get_property $pin is_clock]} {
    lappend core_data $pin
  }
}
set hclk_flops [all_registers -clock [get_clocks hclk] -edge_triggered]
set sram_inputs [get_pins -of_objects $macros -filter "direction == input"]
set sram_clocks [get_pins -of_objects $macros -filter "is_clock"]
puts "$check_name: $mode mode, $delay paths, [llength $core_flops] core_clk flops, [llength $macros] macros"

# groups
group_path core_clk_reg_to_reg -from $core_flops -to $core_data
group_path core_clk_reset_recovery -to $core_resets
group_path sram_read -from $sram_clocks
group_path sram_write -to $sram_inputs
group_path rx_capture -from [get_ports {rx_i[*] rx_q[*] rx_ovr}]
group_path lb_capture -from [get_ports {lb_i[*] lb_q[*] lb_ovr}]
group_path hclk_reg_to_reg -from $hclk_flops -to $hclk_flops
group_path crossing_core_to_adc -from [get_clocks core_clk] -to [get_clocks {rx_fclk lb_fclk}]
group_path crossing_adc_to_core -from [get_clocks {rx_fclk lb_fclk}] -to [get_clocks core_clk]
group_path crossing_core_to_hclk -from [get_clocks core_clk] -to [get_clocks hclk]
group_path crossing_hclk_to_core -from [get_clocks hclk] -to [get_clocks core_clk]
group_path modulator_outputs -to [get_ports {mod_epoch mod_chip lb_adc_en}]
group_path pps_input -from [get_ports pps_in]
group_path ahb_inputs -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
group_path ahb_outputs -to [get_ports {hrdata[*] hreadyout hresp irq}]
group_path scan_inputs -from [get_ports {scan_in[*] scan_en}]
group_path scan_outputs -to [get_ports {scan_out[*]}]

# the gate enables and the gate reset's pins
foreach gate [expr {[info exists ::env(PATHS_GATES)] ? $::env(PATHS_GATES) : {}}] {
  group_path enable_$gate -to [get_pins $gate/GATE]
}

# The gate reset is the one reset that the clocked reset register reaches, so its pins are the reset
# pins that the register's output reaches through logic, without passing a register.
set gate_reset_pins {}
set clocked [get_cells -quiet {u_core_rst.srst_n*}]
if {[llength $clocked] == 1} {
  set seen [dict create]
  set frontier [get_nets -of_objects [get_pins -of_objects $clocked -filter "direction == output"]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
          lappend gate_reset_pins $pin
          continue
        }
        if {[regexp {__(s?df|s?dl|dlx)|sky130_sram} [get_property $cell ref_name]]} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $out]
        }
      }
    }
    set frontier $next
  }
}
puts "$check_name: [llength $gate_reset_pins] gate reset pins"
if {[llength $gate_reset_pins] > 0} {
  group_path gate_reset_pins -to $gate_reset_pins
}
puts "$check_name: done"
