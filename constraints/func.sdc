# Functional mode

# clocks
create_clock -name core_clk -period 12.218 [get_ports core_clk]
create_clock -name rx_fclk -period 12.218 [get_ports rx_fclk]
create_clock -name lb_fclk -period 12.218 [get_ports lb_fclk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.37 [get_clocks {core_clk rx_fclk lb_fclk}]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan mode and scan enable
if {![info exists ::flow_scan_free]} {
  # Hold scan_mode low, because the functional mode runs every clock gate and reset synchronizer normally.
  # The flow leaves it free, because its repair skips a net held constant, and scan_mode drives the
  # test enable of every clock gate.
  set_case_analysis 0 [get_ports scan_mode]
  # Hold scan_en low in sign-off only. The flow leaves it free, so that hold is repaired on the shift paths too.
  set_case_analysis 0 [get_ports scan_en]
}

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

# receive ADC, timed at the pin against rx_fclk
set rx_lanes [get_ports {rx_i[*] rx_q[*] rx_ovr}]
set_input_delay -clock rx_fclk -min 1.0 $rx_lanes
set_input_delay -clock rx_fclk -max 6.1 $rx_lanes

# loopback ADC, timed at the pin against lb_fclk
set lb_lanes [get_ports {lb_i[*] lb_q[*] lb_ovr}]
set_input_delay -clock lb_fclk -min 1.0 $lb_lanes
set_input_delay -clock lb_fclk -max 6.1 $lb_lanes

# modulator, loopback request and PPS on core_clk
source /opt/signoff/sdc.tcl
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
if {![info exists ::synth_resets_timed]} {
  # Time the registers' clear and preset arcs, which the timer leaves out by default, so that a
  # reset's way through the registers it clears is timed like any other path. The clocked reset's
  # path through the gate reset into the gate enables is then an ordinary core_clk path.
  set ::sta_preset_clear_arcs_enabled 1

  # Bound the asynchronous resets to one core period at every register clear that they reach, also
  # through the reset synchronizers' clears. They are asserted at any time and released through a
  # reset_sync in their own domain. Their way on from a clear into a register's data input is left
  # untimed: the port falls at any time, so no bound can place that change against a clock, and a
  # register that takes it mid-change settles long before the release, at least 16 cycles later.
  set_max_delay 12.0 -ignore_clock_latency -from $async_resets -to [all_registers -async_pins]
  # Drop the hold checks of the asynchronous resets, which have no launching clock.
  set_false_path -hold -from $async_resets

  # Bound core_rst_n to the three core_clk output pins by the specification's 12 ns reset bound.
  # The 5.5 ns output delay counts against it, so each pin must fall within 6.5 ns of core_rst_n.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_outputs

  # Bound core_rst_n to the enables of the three gates that the gate reset feeds, which must change
  # only just after a core_clk edge. The clocked term of the gate reset masks this way through its
  # asynchronous term at the assertion, and the bound keeps it within a period all the same.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n] \
    -to [get_pins {u_ranging_gate.u_cell/GATE u_epoch.u_event_gate.u_cell/GATE u_epoch.u_count_gate.u_cell/GATE}]

  # Drop the setup checks of a falling output of a reset synchronizer's second stage (stage2) at its
  # own clock edge, through the clears of registers of that clock. Its clear also holds the first
  # stage low, so it falls only through that clear. make formal-reset-stage2 proves this by induction
  # for reset_sync and core_reset. Its way into another clock's clears keeps the crossings' bound.
  foreach {second_stage clock} {
    u_core_rst.stage2* core_clk
    u_rx_buf.u_wr_rst.stage2* rx_fclk
    u_lb_buf.u_wr_rst.stage2* lb_fclk
    u_bridge.u_arst_sync.stage2* hclk
  } {
    set register [get_cells $second_stage]
    set_false_path -setup -from $register -fall_through [get_pins -of_objects $register -filter "direction == output"] \
      -through [all_registers -clock [get_clocks $clock] -async_pins]
  }

  # Drop the setup checks of a falling output of the core reset's hold register at its own edge,
  # through the clears of core_clk registers. The released term is stage2 & hold, and hold falls
  # only where stage2 stays low, so its fall never reaches the asynchronous or gate reset. make
  # formal-reset-stage2 proves this by induction too.
  set hold_register [get_cells {u_core_rst.hold*}]
  set_false_path -setup -from $hold_register -fall_through [get_pins -of_objects $hold_register -filter "direction == output"] \
    -through [all_registers -clock [get_clocks core_clk] -async_pins]
}

# Bound the crossings out of core_clk to one core period. Each ends on a synchronizer or on a
# word that a synchronized pointer or handshake qualifies.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_fclk lb_fclk hclk}]
# Drop the hold checks of the crossings out of core_clk, which have no common clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_fclk lb_fclk hclk}]

# Bound the crossings into core_clk to one core period, as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks {rx_fclk lb_fclk hclk}] -to [get_clocks core_clk]
# Drop the hold checks of the crossings into core_clk.
set_false_path -hold -from [get_clocks {rx_fclk lb_fclk hclk}] -to [get_clocks core_clk]

# Bound the hop of scan chain 7 from rx_fclk to lb_fclk. It is a shift path through a lockup latch,
# which the scan data pins keep in the timing graph in this mode too.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks lb_fclk]
# Drop the hold check of that hop, which the lockup latch covers in shift.
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks lb_fclk]

# scan chains, a fifth of each period outside
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$core_outside -max 2.4 $scan_inputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$core_outside -max 2.4 $scan_outputs
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[6]}]
set_input_delay {*}$ahb_outside -max 4.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ahb_outside -max 4.0 [get_ports {scan_out[6]}]
set rx_outside [at_mean_arrival rx_fclk]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$rx_outside -max 2.4 [get_ports {scan_in[7]}]
set lb_outside [at_mean_arrival lb_fclk]
set_output_delay {*}$lb_outside -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$lb_outside -max 2.4 [get_ports {scan_out[7]}]
