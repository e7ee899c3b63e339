# Flow constraints

# Leave scan_en free in the flow, so that the shift paths get hold repair.
set ::flow_scan_free 1
source $::env(FUNC_SDC)

# Bound the core reset on its way to the registers behind the core_clk output pins, in the flow only.
# Its assertion, which the timer does not follow through the registers' reset arcs, takes the same
# nets as these two paths and must reach the pins within 6.5 ns of core_rst_n: 1.5 ns to the
# synchronizer's last stage, its clear-to-output and 3.0 ns on to the registers' clears, their
# clear-to-output and the output buffers beside the pins.
set last_stage [get_cells {u_core_rst.stage2*}]
set_max_delay 1.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins -of_objects $last_stage -filter "direction == input"]
set_max_delay 3.0 -ignore_clock_latency -from $last_stage \
  -to [get_pins {u_epoch.mod_epoch*/RESET_B u_epoch.mod_chip*/RESET_B u_epoch.lb_adc_en*/RESET_B}]
