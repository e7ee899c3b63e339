# Synthesis constraints

# Leave scan_en free, as in the layout flow.
set ::flow_scan_free 1

# Time the asynchronous resets as inputs of their domains in synthesis only.
# Synthesis turns no register enable into a clock gate where the register's clear or enable is
# reached from an untimed input or through a timing exception, so with the sign-off bounds it
# leaves every register on an asynchronous reset ungated.
set ::synth_resets_timed 1
source $::env(FUNC_SDC)

# Give the resets one core period less the slack that a reset synchronizer needs.
set_input_delay {*}[at_mean_arrival core_clk] -max 6.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival rx_fclk] -max 6.0 [get_ports rx_rst_n]
set_input_delay {*}[at_mean_arrival lb_fclk] -max 6.0 [get_ports lb_rst_n]

# Time scan_mode as a core_clk input in synthesis only, for the same reason; it stays under
# case analysis, so no path through it is timed in the functional mode.
set_input_delay {*}[at_mean_arrival core_clk] -max 6.0 [get_ports scan_mode]
