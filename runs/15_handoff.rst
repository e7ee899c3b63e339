Hand-off views and the boundary check
=====================================

The block goes to the chip top as a hard macro, with an abstract and a Liberty timing model for
each corner and mode. ``make views`` now writes six models (ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, each in func and shift), each in a session of its own, and ``views/`` holds the
committed copies. ``make boundary-model`` times the block's boundary at every corner and mode once
through the model and once through the routed netlist with that corner's SPEF, under the same
constraints, and compares each port group within 10 ps or 1% of the arc, whichever is larger.

Method
------

Both sides take the mode's clocks, uncertainties and case analysis, a buf_4 driving every input,
10 fF on every output and the block's derates, with zero input and output delays against the clock
at the block's pin. Each figure is therefore the arc itself: setup and hold time of an input group,
and the latest and earliest clock-to-output of an output group, counted from the clock edge at the
pin, with the buf_4's delay into the pin included. The model side instantiates the cell ``twtt`` in
a wrapper with the block's ports. A group that is timed on one side only, or on a different number
of ports, is a miss, and so is one that is timed on neither side.

The models hold the block's 5% derate in their setup and hold arcs but not in their clock-to-output
arcs, and the timer derates a model's delay arcs but not its check arcs. Timed without derates on
either side, the setup and hold arcs differed by 27 to 208 ps. With the derates on both sides, as at
the chip top, they agree. The integration notes tell the top to derate the twtt instance like any
other cell.

Run 21: the scan inputs missed
------------------------------

On run 21's layout 10 of the 156 group figures missed, all at scan inputs::

  scan_in_core   setup ss_100C_1v60  func   -0.9346  -0.9644   29.8  10.0  MISS
  scan_in_core   setup tt_025C_1v80  func   -0.5555  -0.5746   19.1  10.0  MISS
  scan_in_core   setup ff_n40C_1v95  func   -0.4025  -0.4153   12.8  10.0  MISS
  scan_in_rx     setup ss_100C_1v60  func    0.2147   0.2029   11.8  10.0  MISS
  scan_in_rx     hold  ss_100C_1v60  func    0.2640   0.2742  -10.2  10.0  MISS

(the same in shift). Every other group agreed within 7.4 ps. With an ideal transition at the pins in
place of the buf_4, every group at every corner agreed within 3.5 ps, so the arcs were right and the
port nets were not. Each scan input ran 443 to 651 um from its pin on the south edge to its first
cell, an inverter that placement repair had put beside the chain's first flop. Those nets carry 650
to 830 ohm and 65 to 100 fF (rx_i[0]: 78 ohm and 13 fF). A model holds a port net as a lumped pin
capacitance only, so the buf_4's delay into it was wrong by up to 30 ps, pessimistic for setup and,
at scan_in[7], optimistic for hold by 10 ps. Placement had pulled the port buffers of the first
placement toward their loads, and repair had then replaced them.

Fix
---

``flow/port_buffers.tcl``, after the first repair at placement, puts a buf_4 just inside the core
in line with every data input whose nearest load is more than 100 um from its pin, and keeps it
from later repair. Run 22 buffered 20 inputs (nearest load 101 to 651 um away): the eight scan
inputs, pps_in, core_rst_n, scan_mode, haddr[11] and eight hwdata bits.

Run 22
------

The first views of run 22 took their parasitics from the place-and-route tool's own extractor,
which gave 9.6% more wire capacitance than sign-off's extraction of the same DEF with the same
rules (394.5 against 360.0 pF in total at ss), so the hand-off SPEF and the models were about
0.13 ns pessimistic on the worst internal path against sign-off. ``make views`` now extracts each
corner with the open extractor from the DEF that sign-off reads, and the SPEF totals equal
sign-off's (360.0, 325.2 and 290.0 pF at ss, tt and ff). The hand-off netlist now keeps the 47
antenna diodes, which the flow's netlist leaves out and the SPEF names.

Every group passes. The worst difference (model minus netlist) of each group over both modes:

================  =====  ==========  ==========  ==========
Group             Check  ss (ps)     tt (ps)     ff (ps)
================  =====  ==========  ==========  ==========
rx lanes          setup  -0.7        -0.2        +0.0
rx lanes          hold   +1.3        +0.5        +0.4
lb lanes          setup  -0.2        -0.2        -0.1
lb lanes          hold   +0.3        +0.5        +0.4
pps_in            setup  -1.6        -0.9        -0.4
pps_in            hold   +2.0        +1.0        +0.4
AHB inputs        setup  -1.5        -0.7        -0.5
AHB inputs        hold   +1.5        +0.4        +0.2
hresetn           setup  -1.3        -0.7        -0.5
hresetn           hold   +1.8        +1.0        +0.6
core outputs      max    +7.9        +4.3        +0.9
core outputs      min    +1.3        +0.7        -0.1
AHB outputs, irq  max    +5.1        +1.7        +1.2
AHB outputs, irq  min    +2.5        +0.8        +0.7
scan_in[5:0]      setup  -0.5        -0.1        -0.2
scan_in[5:0]      hold   +1.3        +0.9        +0.2
scan_in[6]        setup  -2.4        -0.8        -0.6
scan_in[6]        hold   +2.2        +1.1        +0.6
scan_in[7]        setup  -1.0        -0.2        -0.4
scan_in[7]        hold   +1.3        +0.5        +0.4
scan_out[5:0]     max    +6.3        +0.9        +1.2
scan_out[5:0]     min    +1.4        +0.7        +0.1
scan_out[6]       max    +6.7        +0.1        -1.8
scan_out[6]       min    +3.5        -0.1        -0.6
scan_out[7]       max    +3.4        +1.7        +0.8
scan_out[7]       min    +1.6        +0.6        +0.1
================  =====  ==========  ==========  ==========

The largest, +7.9 ps, is 0.1% of lb_adc_en's clock-to-output of 7.24 ns at ss (tolerance 72 ps).
htrans[0], which the block does not read, drives no pin and has no wire, so it has no parasitics
and no arc.
The func and shift figures agreed within 0.1 ps at each corner. The scan groups are timed in both
modes, because the functional case analysis on scan_en leaves the scan data checks timed. The
twelve sessions run side by side in about 14 s.

The bad input ``tests/cases/boundary_model/ss_against_ff.txt`` times the ss netlist against the ff
models, as a mixed-up hand-off would. All 52 of its figures miss, for example::

  core_outputs   max   ss_100C_1v60/model ff_n40C_1v95 func  2.2317  6.2622  -4030.5  62.6  lb_adc_en  MISS
  boundary_model: FAIL: 52 of 52 group figures miss

The buffers moved the layout. Sign-off of run 22 passes (31 checks) and every own check passes:

==========================================  ==============  ==============
Figure                                      Run 21          Run 22
==========================================  ==============  ==============
Boundary check, worst difference            29.8 ps (10     7.9 ps
                                            misses)
Setup slack, func, ss                       +1.303 ns       +1.412 ns
Hold slack, func, ff                        +0.128 ns       +0.133 ns
core_clk insertion, skew, ss (own)          3.18, 0.28 ns   3.40, 0.35 ns
Per-lane spread, worst                      0.210 ns        0.218 ns
Idle over full load, ss                     12.5%           12.8%
Idle, full load, ss                         2.16, 17.36 mW  2.26, 17.67 mW
Idle over full load, tt                     10.9%           11.3%
SRAM input slew, worst, ss                  0.118 ns        0.117 ns
lb_adc_en setup slack, ss                   +3.097 ns       +2.290 ns
Placed cells                                36,765          36,976
==========================================  ==============  ==============

The core_clk insertion rose by 0.22 ns, to 0.10 ns under its limit. The latest sinks are three
flops of the epoch timer's schedule counter (u_epoch.sched_rem) behind an inferred gate
(sdlclkp_2, 0.43 ns) at the end of a branch of six buffer stages, one of them a clkbuf_8 with a
0.36 ns output slew. The next latest sinks arrive at 3.12 ns. In run 21 the latest group was
another small gated group (u_front.shift, 3.18 ns, next 2.91 ns). The tree builder's result moves
with placement in this way, and the margin is listed as open. lb_adc_en's path from its flop to its
pin on the west edge runs through 13 repair buffers and inverters, and its setup slack fell by
0.81 ns, with 2.29 ns left.

Not checked
-----------

- The asynchronous resets (core_rst_n, rx_rst_n, lb_rst_n), which have setup arcs in the models,
  and scan_mode and scan_en are not compared. Nor are the models' minimum pulse width and period
  arcs.
- The comparison uses one drive (buf_4) and one load (10 fF). Other transitions and loads rely on
  the models' tables, which were not swept.
- The models hold timing only. They have no power, and path exceptions with -through or -to are
  left out by the writer.
- Both sides use the open static timer. No other timer read the models.
- Paths through the SRAMs rest on their typical-only view and are estimates. No boundary arc passes
  through an SRAM in run 22's worst paths.
