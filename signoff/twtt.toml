# Sign-off configuration of the twtt block

include = "signoff/twtt.limits.toml"
design = "design.json"

[files]
synth = "build/twtt/synth/twtt.v"
def = "build/twtt/views/final.def"
gds = "build/twtt/orfs/results/sky130hd/twtt/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional budgets of ports that the specification times without naming them.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "lb_adc_en"
modes = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.4]

# Shift budgets, with the functional ports as in the functional mode but counted from the mean clock
# arrival, and a fifth of the period on scan.
[[timing.port]]
name = "rx_i*"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "rx_q*"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "rx_ovr"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "lb_i*"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "lb_q*"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "lb_ovr"
modes = ["shift"]
input_ns = [1.0, 6.1]

[[timing.port]]
name = "mod_*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "lb_adc_en"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "pps_in"
modes = ["shift"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# The layout was made with run-time copies of the SRAM LEFs, which add an antenna gate area to every input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/twtt/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/twtt/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_hist.*.u_sram/addr0", "u_hist.*.u_sram/addr1"]
reason = "the SRAM views limit slew to 0.04 ns on the address pins, which no cell of the kit meets (a buf_8 beside the pin gives about 0.05 ns at ss); the plan bounds every SRAM data and control input to 0.15 ns, the layout holds repair to that bound, and the own check sram-slew measured 0.113 ns at worst on a switching address pin at ss (run 22); port 1's address is tied to a constant; the constraints hold these pins to 1.0 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after the first global placement, and the test enables of the inferred clock gates are moved from a tie to scan_en then"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch of scan chain 7 holds the last rx_fclk bit for half a cycle before the lb_fclk part"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave takes NONSEQ and SEQ transfers alike, by htrans[1] alone"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_buf.wr_gray", "u_lb_buf.wr_gray", "u_rx_buf.wr_alive", "u_lb_buf.wr_alive", "u_ahb.state[0]", "u_bridge.state[0]", "u_regs.irq", "u_core_rst.srst_n"]
reason = "Gray write pointers and single-bit handshake, interrupt and ready levels, each into a sync_2ff of the reading clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx_buf.entry", "u_lb_buf.entry"]
to = ["u_rx_buf.rd_word", "u_lb_buf.rd_word"]
reason = "elastic buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.req_write", "u_ahb.req_wdata", "u_ahb.addr_word", "u_bridge.tag", "u_bridge.tag_hold", "u_bridge.rdata_hold", "u_bridge.error_hold"]
reason = "request and answer words held still through the four-phase handshake and taken only after its synchronized edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_rst.stage1", "u_core_rst.stage2"]
reason = "the asynchronous core reset, released through its reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_rst.stage2", "u_core_rst.hold"]
to = ["u_bridge.u_arst_sync.stage1", "u_bridge.u_arst_sync.stage2"]
reason = "the core's asynchronous reset (stage2 and hold), which falls as core_rst_n falls and rises once on a core_clk edge, clears a reset_sync of hclk and is released through it, so that the AHB slave refuses transfers from the fall until the core has been reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "u_epoch.rx_buf_enable"]
to = ["u_rx_buf.u_wr_rst.stage1", "u_rx_buf.u_wr_rst.stage2"]
reason = "the receive port reset and the buffer enable, which together clear the write side through its reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lb_rst_n", "u_epoch.lb_adc_request"]
to = ["u_lb_buf.u_wr_rst.stage1", "u_lb_buf.u_wr_rst.stage2"]
reason = "the loopback port reset and the buffer enable, which together clear the write side through its reset_sync"

# hand-off views
[[rebuilt]]
committed = "views/twtt.lef"
built = "build/twtt/handoff/twtt.lef"

[[rebuilt]]
committed = "views/twtt.*.lib"
built = "build/twtt/handoff/twtt.*.lib"

# power grid
# Hold the static drop to the block's share of the specification's 3% per rail, since the chip top's
# drop adds to it. The included limits already set ir_drop_pct, and a second [limits] value is refused
# even when tighter, so the share is a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Power over the whole workload at the typical corner, with the SRAM macros clocked only on their
# accesses and the correlator's upper accumulator bits gated (release 1.1: 63.61 mW).
[[goal]]
figure = "power_mw"
max = 55.0

# Bus responses around a core reset's release and the response register, judged at the ports
[[extra_bench]]
top = "bus_edges_tb"
files = ["tests/extra_bench/bus_edges_tb.sv"]
plusargs = ["+test=core_release", "+test=response_hold"]
