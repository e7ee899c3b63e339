# Scan shift mode

# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name rx_fclk -period 50.0 [get_ports rx_fclk]
create_clock -name lb_fclk -period 50.0 [get_ports lb_fclk]
create_clock -name hclk -period 50.0 [get_ports hclk]

set_clock_uncertainty -setup 0.37 [get_clocks {core_clk rx_fclk lb_fclk}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan_mode and scan_en high, because the tester shifts every chain at 20 MHz in this mode.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10% early and late, because they have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Limit slew everywhere, which also bounds the SRAM address and mask pins whose own 0.04 ns limit no cell meets.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# receive ADC, counted from the mean arrival of rx_fclk, since the tester drives it in this mode
set rx_outside [at_mean_arrival rx_fclk]
set rx_lanes [get_ports {rx_i[*] rx_q[*] rx_ovr}]
set_input_delay {*}$rx_outside -min 1.0 $rx_lanes
set_input_delay {*}$rx_outside -max 6.1 $rx_lanes

# loopback ADC, likewise on lb_fclk
set lb_outside [at_mean_arrival lb_fclk]
set lb_lanes [get_ports {lb_i[*] lb_q[*] lb_ovr}]
set_input_delay {*}$lb_outside -min 1.0 $lb_lanes
set_input_delay {*}$lb_outside -max 6.1 $lb_lanes

# modulator, loopback request and PPS on core_clk
set core_outside [at_mean_arrival core_clk]
set core_outputs [get_ports {mod_epoch mod_chip lb_adc_en}]
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_output_delay {*}$core_outside -max 5.5 $core_outputs
set_input_delay {*}$core_outside -min 0.0 [get_ports pps_in]
set_input_delay {*}$core_outside -max 4.9 [get_ports pps_in]

# AHB-Lite slave on hclk
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_input_delay {*}$ahb_outside -max 9.0 $ahb_inputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs
set_output_delay {*}$ahb_outside -max 9.0 $ahb_outputs

# asynchronous resets
set async_resets [get_ports {core_rst_n rx_rst_n lb_rst_n}]
# Leave the registers' clear and preset arcs untimed in this mode, which the functional mode times.
# The tester holds every reset port high while it shifts, so no reset is asserted here.
set ::sta_preset_clear_arcs_enabled 0
# Bound the asynchronous resets to one core period. They are asserted at any time and released
# through a reset_sync in their own domain.
set_max_delay 12.0 -ignore_clock_latency -from $async_resets
# Drop the hold checks of the asynchronous resets, which have no launching clock.
set_false_path -hold -from $async_resets

# Bound the functional crossings out of core_clk to one core period, as in the functional mode.
# They stay in the timing graph, but no flop takes its functional data while scan_en is high.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_fclk lb_fclk hclk}]
# Drop the hold checks of the functional crossings out of core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_fclk lb_fclk hclk}]

# Bound the functional crossings into core_clk to one core period, as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks {rx_fclk lb_fclk hclk}] -to [get_clocks core_clk]
# Drop the hold checks of the functional crossings into core_clk.
set_false_path -hold -from [get_clocks {rx_fclk lb_fclk hclk}] -to [get_clocks core_clk]

# scan chains, a fifth of the period outside
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$core_outside -max 10.0 $scan_inputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$core_outside -max 10.0 $scan_outputs
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$ahb_outside -max 10.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ahb_outside -max 10.0 [get_ports {scan_out[6]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rx_outside -max 10.0 [get_ports {scan_in[7]}]
set_output_delay {*}$lb_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$lb_outside -max 10.0 [get_ports {scan_out[7]}]
