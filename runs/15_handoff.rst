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

Every group passes. The table gives each group's figure at its worst port, through the model and
through the netlist in ns, and their difference (model minus netlist) in ps, from the mode with the
larger difference. The release run of commit 6aa7f07 gave the same table.

================  =====  ======  ==========  ==========  ==========
Group             Check  Corner  Model (ns)  Netlist     Diff (ps)
================  =====  ======  ==========  ==========  ==========
rx lanes          setup  ss      0.4517      0.4524      -0.7
rx lanes          setup  tt      0.1192      0.1194      -0.2
rx lanes          setup  ff      0.0561      0.0561      +0.0
rx lanes          hold   ss      0.3569      0.3556      +1.3
rx lanes          hold   tt      0.2579      0.2574      +0.5
rx lanes          hold   ff      0.1710      0.1706      +0.4
lb lanes          setup  ss      0.4387      0.4389      -0.2
lb lanes          setup  tt      0.1121      0.1123      -0.2
lb lanes          setup  ff      0.0477      0.0478      -0.1
lb lanes          hold   ss      0.2577      0.2574      +0.3
lb lanes          hold   tt      0.2035      0.2030      +0.5
lb lanes          hold   ff      0.1363      0.1359      +0.4
pps_in            setup  ss      -1.4095     -1.4079     -1.6
pps_in            setup  tt      -0.8748     -0.8739     -0.9
pps_in            setup  ff      -0.6133     -0.6129     -0.4
pps_in            hold   ss      2.2102      2.2082      +2.0
pps_in            hold   tt      1.2397      1.2387      +1.0
pps_in            hold   ff      0.8255      0.8251      +0.4
AHB inputs        setup  ss      1.7796      1.7811      -1.5
AHB inputs        setup  tt      0.6900      0.6907      -0.7
AHB inputs        setup  ff      0.3585      0.3590      -0.5
AHB inputs        hold   ss      0.4557      0.4542      +1.5
AHB inputs        hold   tt      0.2499      0.2495      +0.4
AHB inputs        hold   ff      0.1822      0.1820      +0.2
hresetn           setup  ss      1.5257      1.5270      -1.3
hresetn           setup  tt      0.6066      0.6073      -0.7
hresetn           setup  ff      0.3187      0.3192      -0.5
hresetn           hold   ss      0.1722      0.1704      +1.8
hresetn           hold   tt      0.1307      0.1297      +1.0
hresetn           hold   ff      0.1029      0.1023      +0.6
core outputs      max    ss      7.2522      7.2443      +7.9
core outputs      max    tt      3.9147      3.9104      +4.3
core outputs      max    ff      2.5607      2.5598      +0.9
core outputs      min    ss      4.3605      4.3592      +1.3
core outputs      min    tt      2.3936      2.3929      +0.7
core outputs      min    ff      1.5744      1.5745      -0.1
AHB outputs, irq  max    ss      3.1297      3.1246      +5.1
AHB outputs, irq  max    tt      1.6254      1.6237      +1.7
AHB outputs, irq  max    ff      1.0361      1.0349      +1.2
AHB outputs, irq  min    ss      1.9777      1.9752      +2.5
AHB outputs, irq  min    tt      1.0431      1.0423      +0.8
AHB outputs, irq  min    ff      0.6794      0.6787      +0.7
scan_in[5:0]      setup  ss      -0.7585     -0.7580     -0.5
scan_in[5:0]      setup  tt      -0.4984     -0.4983     -0.1
scan_in[5:0]      setup  ff      -0.3631     -0.3629     -0.2
scan_in[5:0]      hold   ss      2.0686      2.0673      +1.3
scan_in[5:0]      hold   tt      1.1826      1.1817      +0.9
scan_in[5:0]      hold   ff      0.7928      0.7926      +0.2
scan_in[6]        setup  ss      1.7589      1.7613      -2.4
scan_in[6]        setup  tt      0.9187      0.9195      -0.8
scan_in[6]        setup  ff      0.5831      0.5837      -0.6
scan_in[6]        hold   ss      -1.1716     -1.1738     +2.2
scan_in[6]        hold   tt      -0.5559     -0.5570     +1.1
scan_in[6]        hold   ff      -0.3368     -0.3374     +0.6
scan_in[7]        setup  ss      0.4510      0.4520      -1.0
scan_in[7]        setup  tt      0.1739      0.1741      -0.2
scan_in[7]        setup  ff      0.0772      0.0776      -0.4
scan_in[7]        hold   ss      0.0572      0.0559      +1.3
scan_in[7]        hold   tt      0.0615      0.0610      +0.5
scan_in[7]        hold   ff      0.0764      0.0760      +0.4
scan_out[5:0]     max    ss      6.3551      6.3488      +6.3
scan_out[5:0]     max    tt      3.3925      3.3916      +0.9
scan_out[5:0]     max    ff      2.2094      2.2082      +1.2
scan_out[5:0]     min    ss      4.3573      4.3559      +1.4
scan_out[5:0]     min    tt      2.3711      2.3704      +0.7
scan_out[5:0]     min    ff      1.5556      1.5555      +0.1
scan_out[6]       max    ss      3.1014      3.0947      +6.7
scan_out[6]       max    tt      1.6526      1.6525      +0.1
scan_out[6]       max    ff      1.0699      1.0717      -1.8
scan_out[6]       min    ss      2.7868      2.7833      +3.5
scan_out[6]       min    tt      1.4863      1.4864      -0.1
scan_out[6]       min    ff      0.9620      0.9626      -0.6
scan_out[7]       max    ss      4.3752      4.3718      +3.4
scan_out[7]       max    tt      2.2805      2.2788      +1.7
scan_out[7]       max    ff      1.4739      1.4731      +0.8
scan_out[7]       min    ss      3.6575      3.6559      +1.6
scan_out[7]       min    tt      1.8961      1.8955      +0.6
scan_out[7]       min    ff      1.2276      1.2275      +0.1
================  =====  ======  ==========  ==========  ==========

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
