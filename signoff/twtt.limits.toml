# Hainan-TWTT ranging and calibration engine: limits of the specification

kind = "block"
kit = "sky130hd"
# planned size is about 36,000 placed cells; this is a ceiling at twice that
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met5"

# static IR drop counts 5 mW for each SRAM macro
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0 }

# crossings and asynchronous inputs settle within one 81.84 MHz period
[timing]
max_delay_ns = 12.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "rx_fclk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "lb_fclk"
modes = ["func"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on every domain
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "rx_fclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "lb_fclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# receive ADC port, source synchronous to rx_fclk at the pin
[[timing.port]]
name = "rx_i*"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

[[timing.port]]
name = "rx_q*"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

[[timing.port]]
name = "rx_ovr"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

# loopback ADC port, source synchronous to lb_fclk at the pin
[[timing.port]]
name = "lb_i*"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

[[timing.port]]
name = "lb_q*"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

[[timing.port]]
name = "lb_ovr"
modes = ["func"]
input_ns = [1.0, 6.1]
against = "pin"

# modulator strobes and PPS on core_clk
[[timing.port]]
name = "mod_*"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "pps_in"
modes = ["func"]
input_ns = [0.0, 4.9]

# AHB-Lite slave and its interrupt on hclk
[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 9.0]

# drive and load at every port, in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput and latency of the sustained workload
[[goal]]
figure = "bench_samples_per_epoch"
min = 8184

[[goal]]
figure = "bench_solution_cycles"
max = 2000

# outline at the frozen RTL: 1.5:1 with a starting utilization of 45%
[[goal]]
figure = "die_area_um2"
max = 2690000
