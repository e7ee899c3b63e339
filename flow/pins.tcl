# Pin sides

source $::env(FLOW_DIR)/queries.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set hist_lb1 [find_macro sky130_sram_2kbyte_* *u_hist_lb1*]
set hist_rx0 [find_macro sky130_sram_2kbyte_* *u_hist_rx0*]
set hist_rx1 [find_macro sky130_sram_2kbyte_* *u_hist_rx1*]
set tab_rx [find_macro sky130_sram_1kbyte_* *u_tab_rx*]
set pitch $::env(SIDE_PIN_PITCH_UM)

# Spread a pin list along an edge, centred on a span and at least as wide as the pins need.
proc edge_span {low high count pitch} {
  set centre [expr {($low + $high) / 2.0}]
  set half [expr {max(($high - $low) / 2.0, $count * $pitch / 2.0)}]
  return [format "%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
}

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# AHB on the north edge above channel C
set ahb [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hrdata[*] hreadyout hresp irq}]
set low [expr {double([[$hist_lb1 getBBox] xMax]) / $dbu}]
set high [expr {double([[$tab_rx getBBox] xMin]) / $dbu}]
set_io_pin_constraint -pin_names $ahb -region top:[edge_span $low $high [llength $ahb] $pitch]

# Put core clock, core reset and scan on the south edge in channel A, which is nearest the middle.
set south [port_names {core_clk core_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set low [expr {double([[$hist_rx0 getBBox] xMax]) / $dbu}]
set high [expr {double([[$hist_rx1 getBBox] xMin]) / $dbu}]
set_io_pin_constraint -pin_names $south -region bottom:[edge_span $low $high [llength $south] $pitch]

# modulator strobes and PPS on the east edge, in the band
set low [expr {double([$core yMin] + [[$tab_rx getMaster] getHeight]) / $dbu}]
set high [expr {double([[$tab_rx getBBox] yMin]) / $dbu}]
set_io_pin_constraint -pin_names [port_names {mod_epoch mod_chip pps_in}] -region right:[edge_span $low $high 3 $pitch]

# loopback ADC request on the west edge, below the loopback lanes
set low [expr {double([[$hist_rx0 getBBox] yMax]) / $dbu}]
set lanes_low [expr {double([[[$block findBTerm lb_rst_n] getBBox] yMin]) / $dbu}]
set_io_pin_constraint -pin_names [port_names lb_adc_en] -region left:[format "%.2f-%.2f" $low [expr {$lanes_low - $pitch}]]
