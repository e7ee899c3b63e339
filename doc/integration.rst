Integration notes
=================

``twtt`` reaches the chip top as a hard macro. You place it, connect its two
supplies and its 163 signal pins, time the chip with its models and run its scan
chains. Everything here was measured on the layout of run 41 (release 1.4) in
the runs table, recorded in ``runs/24_release.rst``, unless a figure names
another source. ``make views`` writes the hand-off files into
``build/twtt/handoff``, and the abstract and the six models are also committed
in ``views/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``twtt.gds``
     - the final GDS, with every pin shape also on the drawing datatype, so that
       your wires reach it
   * - ``twtt.lef``
     - the abstract, with li1 and met1 to met5 blocked over the whole die
   * - ``twtt.v``
     - the routed netlist with its 42 antenna diodes, without taps, fill and
       decaps
   * - ``twtt.CORNER.spef``
     - parasitics of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted
       with the kit's max, nom and min rules from the same DEF and by the same
       extractor as in sign-off, but without sign-off's via resistances (see
       `Clocks`_)
   * - ``twtt.CORNER.MODE.lib``
     - the timing model of each corner in the modes func and shift
   * - ``twtt.func.sdc``, ``twtt.shift.sdc``
     - the block's constraints as its timer holds them after the clock tree
       is built

Use the two SDC files with ``twtt.v`` and a SPEF to time the block alone, for
example to try a change of its budgets, and use the models at the chip top. The
clocks in them are propagated, and each core_clk and hclk budget keeps its
reference pin, a register that its clock reaches near the mean arrival, so the
budgets count from the same point as in `Timing at the boundary`_. Timed this
way with the ss SPEF of run 41, the worst setup slack is +0.610 ns and
lb_adc_en keeps +4.005 ns, as in the worst-path report of the same layout.
Sign-off, on its own extraction, reports +0.606 ns on the same path.

Outline and pins
----------------

The die is 2,005.42 by 1,336.92 um (2,681,086 um2, aspect 1.500), with its
origin at the lower left corner (``FOREIGN twtt 0 0``). Release 1.3 widened it
by 7.36 um, from release 1.2's 1,998.06 um, when it added the spare cells.
The core lies at least 15 um inside the die edges. That margin holds no rows,
and the pins sit on the die edge. The positions below are pin centres in the
abstract of run 41 (release 1.4), and the DEF of the same layout
(``build/twtt/views/final.def``) gives the same ones for all 163 signal pins.
The west pins kept release 1.2's positions. The east, north and south pins
were placed again for release 1.3, so most of them moved and their order
changed. The west and east pins are met3 shapes of 0.8 by 0.3 um, and the
north and south pins met2 shapes of 0.14 by 0.485 um.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - order (west and east from the bottom, north and south from the left)
     - pitch
     - first and last pin
   * - loopback ADC, 23 pins
     - west, met3
     - lb_rst_n, lb_q[9] to lb_q[0], lb_fclk, lb_i[0] to lb_i[9], lb_ovr
     - 5.44 um
     - y = 500.82 (lb_rst_n) to 620.50 (lb_ovr), lb_fclk at 560.66
   * - loopback request
     - west, met3
     - lb_adc_en, 2.72 um below lb_rst_n
     -
     - y = 498.10
   * - receive ADC, 23 pins
     - west, met3
     - rx_rst_n, rx_q[9] to rx_q[0], rx_fclk, rx_i[0] to rx_i[9], rx_ovr
     - 5.44 um
     - y = 723.86 (rx_rst_n) to 843.54 (rx_ovr), rx_fclk at 783.70
   * - modulator and PPS
     - east, met3
     - mod_chip, mod_epoch, pps_in
     - 9.52 um, then 5.44 um
     - y = 771.46 (mod_chip) to 786.42 (pps_in), mod_epoch at 780.98
   * - AHB-Lite and irq, 93 pins
     - north, met2
     - as the pin placer chose, not by bus: 50 pins from haddr[10] to
       htrans[0], then seven hrdata pins (hrdata[25] to hrdata[23]) with
       gaps between them, and after a gap of 35 um 36 pins from hclk to
       haddr[0]
     - 0.92 um
     - x = 1,402.31 (haddr[10]) to 1,529.27 (haddr[0]), hclk at 1,497.07,
       hresetn at 1,508.11, irq at 1,502.59
   * - core clock, core reset and scan, 20 pins
     - south, met2
     - scan_in[2], scan_out[1], scan_in[7], scan_out[7], scan_out[0],
       scan_in[1], scan_mode, then after a gap of 23 um core_clk, scan_en,
       scan_out[6], scan_in[4], scan_in[0], scan_out[5], scan_in[6],
       scan_out[4], scan_in[5], core_rst_n, scan_out[2], scan_in[3],
       scan_out[3]
     - 0.92 um
     - x = 698.51 (scan_in[2]) to 738.07 (scan_out[3]), core_clk at 727.03

Each ADC lane group is centred on its forwarded clock pin, as the
specification asks. Read the exact position of any AHB pin from the abstract.

The abstract blocks li1 and met1 to met5 over the whole die, so your router
must not cross the block on any layer. Reach every signal pin from outside the
die, on its own layer, and the supply pins at the die edge (see `Supplies and
power`_).

Spare cells and releases 1.4 and 1.5
------------------------------------

Release 1.3 (run 40) placed 51 clusters of spare cells in the base layers, so
that a later fix to the block needs only its metal layers. ``make spares``
lists every spare cell by cluster, cell, place and state. The spares are
internal to the block and ask nothing of the chip top.

Release 1.4 (run 41) is a metal-only change of release 1.3. The correlator's
64 upper clock gates take scan_en as their test enable, fed through 11 of the
spare buffers, and no cell was added, removed, resized or moved. The outline,
the pins and the blockages are therefore release 1.3's, and the abstract
``twtt.lef`` of release 1.4 is identical to release 1.3's, byte for byte. If
your floorplan already holds release 1.3, take the new GDS, netlist, SPEF and
models, and keep the abstract.

Release 1.5 (run 42) is a metal-only change of release 1.4 that moves the
registers behind the clock gates' enables onto a gate reset, through ten more
spare cells, with no cell added, removed, resized or moved. Its abstract is
again identical to release 1.4's, and its models differ in their timing
tables. Nothing changes at the ports in normal operation. When you assert
core_rst_n, lb_adc_en, mod_epoch and mod_chip fall at most 5.6 ns later at ss
(4.375, 5.509 and 5.379 ns, ``make review-reset-pin-paths``), where release
1.4 took up to 9.5 ns. core_clk must run while core_rst_n is low, for the
reset's minimum length of 16 cycles, as before. The other figures in these
notes were measured on run 41 and were not measured again on run 42. Sign-off
of run 42 gives setup slack +0.612 ns and hold slack +0.126 ns in the
functional mode, and +2.794 ns of shift-mode setup slack, now on the path from
core_rst_n to lb_adc_en.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at the core voltage of the
corner. Inside, the cells' VPWR and VPB and the SRAMs' vccd1 join VDD, and
VGND, VNB and vssd1 join VSS. The block's grid is met1 rails, met4 straps
(1.6 um wide, 27.14 um pitch) and met5 straps, which also pass over the
macros and join their met4 supply stripes.

Every met5 strap runs horizontally across the whole die, from x = 0 to
2,005.42 um, and ends in a supply pin at each die edge. The pins are met5
squares of 1.6 by 1.6 um, at x = 0 to 1.6 um on the west edge and at
x = 2,003.82 to 2,005.42 um on the east edge. They are the block's only supply
pins. The table gives the abstract of run 41 (release 1.4), whose supply pins
have the same heights as release 1.2's. Only the east column moved, with the
die edge:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - strap width
     - pitch
     - lowest and highest strap (y of the lower edge)
   * - VDD
     - 94, 47 on each edge
     - 1.6 um
     - 27.2 um
     - 50.88 and 1,302.08 um
   * - VSS
     - 96, 48 on each edge
     - 1.6 um
     - 27.2 um
     - 37.28 and 1,315.68 um

VDD and VSS alternate 13.6 um apart. Bring a met5 wire of the same net, at
least 1.6 um wide, up to each pin so that it abuts the die edge over the pin's
full height, from your ring or from your met5 straps. A top grid of met5
straps at the same pitch and offset meets the pins directly. Feed every pin on
both edges. The abstract blocks met5 over the whole die, pins included, so
your wires end at the die edge. The west and east signal pins are met3, so
your met5 supply wires pass over their routes.

IR drop. The specification's limit of 3% per rail covers the block and the
levels above it together, because their drops add. The block's share is 1.0%
(18 mV at 1.8 V), derived in the plan (section Floorplan, Power grid), and
sign-off holds the block to it. The other 2.0% (36 mV) is left to your grid,
from the chip's supply pads to the block's pins. Sign-off of run 41 (release
1.4) fed each net at its pins alone, at tt and 1.8 V with 49.93 mW drawn:

.. list-table::
   :header-rows: 1

   * - net
     - static drop
     - worst place
     - current through the west and east pins
   * - VDD
     - 0.122% (2.20 mV)
     - a buffer of the ranging clock's spine (``clk_ranging_spine_2``), at
       (1,006.94, 674.56)
     - 15.4 and 12.3 mA, at most 1.5 mA a pin
   * - VSS
     - 0.116% (2.09 mV)
     - the clock driver of a correlator group's gate
       (``clk_u_corr_g_group_0__u_group_u_gate_active_u_cell_driver``), at
       (530.84, 742.56)
     - 15.4 and 12.3 mA, at most 1.7 mA a pin

The drops are read from sign-off's voltage and current files of run 41, and
the pin currents are the sums over the met5 segments that leave each edge's
pins. Of the 49.93 mW, 30.12 mW is the macros' (the SRAM view's power plus the
5 mW a macro that the specification sets for this analysis). The SRAMs have a
typical view only, so these figures are estimates. Sign-off reports current
density without judging it. In run 41 the densest segments lie on the edge
macros' own met4 supply stripes, 1.74 um wide, where the met5 straps join
them (x = 20.81 um on VDD and 1,988.19 um on VSS), with 1.74 and 1.78 mA in
one segment (1.0 mA per um of width). A feed from one edge alone was not run
by sign-off. The plan's hand estimate puts it at 0.72% for 62 mW (section
Floorplan, Power grid). The same estimate for run 41's 2,005.42 um straps and
sign-off's 49.93 mW gives 10.5 mV (0.59%). Both are within the block's
share.

Power. The block's own check (``make idle-power``, run 41, release 1.4)
compares two windows of the testbench workload of the same length, one at full
load with partner ranging on and one with ranging idle. lb_fclk was stopped in
both, as outside calibration epochs. Sign-off reports the average over the whole
workload at tt.

.. list-table::
   :header-rows: 1

   * - figure (run 41, release 1.4)
     - ss_100C_1v60
     - tt_025C_1v80
   * - cells at full load (clock tree)
     - 17.256 mW (7.879 mW)
     - 21.161 mW (9.655 mW)
   * - cells with ranging idle (clock tree)
     - 1.588 mW (1.003 mW)
     - 1.598 mW (1.190 mW)
   * - idle over full load
     - 9.2%
     - 7.5%
   * - six SRAMs at full load, idle
     - 0.232 mW, 0.097 mW
     - 0.232 mW, 0.097 mW
   * - sign-off, whole workload
     - not run
     - 49.93 mW

The SRAMs have a typical view only, so their figures are the same at both
corners and are estimates. Each macro is clocked only for its accesses, so
the view's figures are small. Sign-off's 49.93 mW is 19.81 mW of cells and
30.12 mW of macros, which is the SRAM view's 0.12 mW plus the 5 mW a macro
that the specification sets for the IR-drop analysis. For the chip's supply
budget at full load, 21.2 mW of cells and 30 mW for the macros (51.2 mW at
tt) covers both SRAM estimates. The figures include the 765 spare cells and
ties. The free ones add only their leakage, 5.76 uW at ss by the Liberty's
cell leakage, and the 11 spare buffers that release 1.4 uses switch only with
scan_en.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional
     - what the block needs
   * - core_clk
     - chip synthesizer, times the transmitter
     - 81.84 MHz (timed at 12.218 ns)
     - balanced at the top against its insertion (below)
   * - rx_fclk
     - receive ADC, forwarded
     - 81.84 MHz, asynchronous
     - within 244 ppm of core_clk, routed matched to its lanes
   * - lb_fclk
     - loopback ADC, forwarded
     - 81.84 MHz, asynchronous, may stop outside calibration
     - as rx_fclk
   * - hclk
     - fabric
     - 50 MHz, asynchronous
     - above 27.3 MHz

Each elastic buffer absorbs two entries of drift within an epoch, which is
244 ppm between its ADC clock and core_clk. A larger offset marks the epoch
invalid (see the plan, section Elastic buffer). The bridge's acknowledge tags
need the hclk period to be shorter than three core_clk periods (see the plan,
section Register interface and interrupts). In the shift mode every clock runs
at 20 MHz.

Insertion. mod_epoch, mod_chip and pps_in are timed against core_clk at the
top, so your tree must deliver core_clk to the block early by its insertion,
like any other sink. The AHB pins are timed against hclk in the same way. The
table gives the latency from each clock pin to the clock pins of its
registers:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean (ns)
     - spread without derate (ns)
     - with the block's 5% derate, early to late (ns)
   * - core_clk
     - ss
     - 2.724
     - 2.569 to 2.912
     - 2.440 to 3.058
   * - core_clk
     - tt
     - 1.489
     - 1.391 to 1.601
     - 1.321 to 1.681
   * - core_clk
     - ff
     - 0.980
     - 0.915 to 1.052
     - 0.869 to 1.105
   * - rx_fclk
     - ss
     - 1.346
     - 1.339 to 1.378
     - 1.272 to 1.447
   * - rx_fclk
     - tt
     - 0.743
     - 0.738 to 0.768
     - 0.701 to 0.806
   * - rx_fclk
     - ff
     - 0.501
     - 0.497 to 0.519
     - 0.472 to 0.545
   * - lb_fclk
     - ss
     - 1.241
     - 1.229 to 1.246
     - 1.168 to 1.308
   * - lb_fclk
     - tt
     - 0.690
     - 0.683 to 0.693
     - 0.649 to 0.728
   * - lb_fclk
     - ff
     - 0.465
     - 0.459 to 0.467
     - 0.436 to 0.490
   * - hclk
     - ss
     - 0.891
     - 0.847 to 0.943
     - 0.804 to 0.990
   * - hclk
     - tt
     - 0.489
     - 0.476 to 0.511
     - 0.452 to 0.536
   * - hclk
     - ff
     - 0.329
     - 0.322 to 0.341
     - 0.306 to 0.358

These figures were measured on the hand-off files of run 41 (release 1.4),
the routed netlist ``twtt.v`` with its antenna diodes and the SPEF of each
corner, in one OpenSTA session a corner with that corner's cell Liberty and
the SRAMs' typical view. The four clocks were propagated from their pins at a
0.1 ns input transition, with scan_mode and scan_en at 0. The mean is the
average, over the clock's edge-triggered registers (8,291, 200, 200 and 93),
of the midpoint between early and late arrival. Clock gates, the scan lockup
latch and the SRAMs are left out. The spare flops carry no clock and are not
counted. Without derate, the SRAMs' clock pins see core_clk at 2.627 to
2.725 ns at ss and the lockup latch sees rx_fclk at 1.270 ns. A 0.2 ns
transition at the pin adds about 0.04 ns at ss, 0.03 ns at tt and 0.02 ns at
ff.

Sign-off drives each clock pin from a buf_4 and reports the mean from that
buffer's input. The same session with a buf_4 on each clock pin comes within
1.3 ps of sign-off's mean for rx_fclk, lb_fclk and hclk at every corner, but
gives core_clk 20 to 27 ps earlier than sign-off does (2.756 against
2.782 ns at ss, 1.496 against 1.519 ns at tt, 0.983 against 1.003 ns at ff).
Sign-off sets a resistance for each via layer before it extracts the same
layout, which the hand-off extraction does not. Its parasitics give every net
the same capacitance as the hand-off SPEF but more resistance (491 against
337 ohm on ``clk_ranging_riser_net``, a net of the core_clk trunk), which
slows the long core_clk trunk most. Read with sign-off's ss parasitics, the
same session gives sign-off's 2.782 ns.

The late core_clk figure at ss is the one that the specification limits to
3.5 ns. At the table's 0.1 ns transition it is 3.058 ns. Driven from a buf_4,
as in the block's constraints, it is 3.090 ns, which is also the figure of
the block's check ``make clock-tree`` (run 41, release 1.4), with a skew of
0.358 ns. This misses the block's aim of 3.0 ns and stays within the 3.5 ns
limit. Read with sign-off's ss parasitics (above), the same late figure is
3.130 ns. Your core_clk tree must allow for 3.130 ns when it balances the
block against its other sinks, which covers both extractions. Release 1.2
gave 3.097 ns by the block's check.

The ADC clocks are not balanced at the top. Their lanes are timed against the
forwarded clock at the block's pin, so route each lane group and its clock pin
with matched delays. The capture is hold-bound, since data changes 1.0 ns
after the forwarded edge. Inside the block the spread across the 21 lanes of a
port is 0.301 ns at worst, on the loopback port for falling data at ss
(``make lane-spread``, run 41, release 1.4, against 0.5 ns). The receive port
spreads 0.118 ns at worst.

Timing at the boundary
----------------------

The budgets below are those of the block's constraints and of sign-off. An
input range gives the earliest and latest change of the data after the
reference edge, and an output range the minimum and maximum output delay
outside the block. The ADC lanes in the functional mode count from the
forwarded clock's edge at the pin. Every other budget counts from the mean
arrival of its clock at the block's registers (the mean column above), so it
holds as stated when your tree balances the block's insertion against its own
sinks. Each budget assumes a buf_4 driving every input and 10 fF on every
output. Inside the block, each input whose first load lay more than 100 um
from its pin drives a buf_4 placed just inside the core beside the pin. In
run 41 (release 1.4) these are 19 inputs, as placed for release 1.3:
scan_in[0] to [5], scan_in[7], scan_en, scan_mode, pps_in, core_rst_n,
lb_q[6], lb_q[7], haddr[14], haddr[15], hwdata[27], hwdata[30], hwdata[31]
and hwrite.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift (20 MHz)
     - worst slack, func, run 41 (setup at ss, hold at ff)
   * - rx_i, rx_q, rx_ovr
     - rx_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.327, +0.797 ns
   * - lb_i, lb_q, lb_ovr
     - lb_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.036, +0.844 ns
   * - mod_epoch, mod_chip, lb_adc_en
     - core_clk
     - output 0.0 to 5.5 ns
     - output 0.0 to 5.5 ns
     - +4.005 (lb_adc_en), +0.452 ns (mod_epoch)
   * - pps_in
     - core_clk
     - input 0.0 to 4.9 ns
     - input 0.0 to 4.9 ns
     - +5.070, +0.202 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input 0.0 to 9.0 ns
     - input 0.0 to 9.0 ns
     - +7.739, +0.135 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output 0.0 to 9.0 ns
     - output 0.0 to 9.0 ns
     - +8.748, +0.255 ns
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - +6.157 (in), +5.334 ns (out) for all scan pins, hold +0.302 and
       +0.565 ns
   * - scan_in[6], scan_out[6]
     - hclk
     - 0.0 to 4.0 ns
     - 0.0 to 10.0 ns
     - (as above)
   * - scan_in[7], scan_out[7]
     - rx_fclk in, lb_fclk out
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - (as above)
   * - core_rst_n, rx_rst_n, lb_rst_n
     - none
     - asynchronous
     - asynchronous
     - the block bounds each pin to its synchronizers to 12.0 ns
   * - scan_mode, scan_en
     - none
     - held at 0
     - held at 1
     -

The slacks are those of ``make worst-paths`` on run 41 (release 1.4), and the
hand-off SDC files of run 41 hold the budgets of the table. In the shift mode every setup slack at the ports with a
budget is above +35 ns, and hold is as in the functional mode except for the
ADC lanes (+1.28 ns). The smallest margins are the hold of the AHB inputs
(+0.135 ns) and of pps_in (+0.202 ns).

Timing models
-------------

One Liberty model is written for each corner and mode, with the cell
``twtt``: ``views/twtt.CORNER.MODE.lib`` for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 in func and shift. Use the func models with scan_mode and scan_en
at 0 and the shift models for shifting at 20 MHz. Each model is written from
its mode's constraints without driving cells and with propagated clocks, so
its arcs take the input transition and the load that your design gives. The
models hold timing only, no power. The writer leaves out path exceptions with
``-through`` or ``-to``, so a model may be tighter than the block. No arc of
the models passes through an SRAM. Timing run 41's hand-off netlist with the
hand-off constraints (func and shift at ss, func at ff) found no path from an
input to an SRAM pin and none from an SRAM to an output, constrained or not,
so the SRAMs' typical-only view does not enter the models. The same search
finds paths from registers into the SRAMs and from the SRAMs to registers.

Derate the twtt instance at the top with the chip's 5% early and late derate,
like any other cell. The models' setup and hold arcs already include the
block's derates, but their clock-to-output arcs do not, and a timer derates a
model's delay arcs but not its check arcs. The chip's derate on the instance
therefore reproduces the block's own timing, and the boundary check below
times the models in the same way.

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
without derate, for the earliest and latest clock pin of the domain with the
SRAMs and the lockup latch included. At a 0.1 ns transition, the models of
run 41 (release 1.4) agree within 1 ps with the earliest and latest clock pin
in the measurement of the insertion table, for every clock, corner and mode.
At ss they give 2.569 and 2.912 ns for core_clk and 1.270 and 1.378 ns for
rx_fclk, whose earliest pin is the lockup latch. Like the table, they rest on
the hand-off SPEF, so their core_clk arcs are 20 to 40 ps shorter than
sign-off's parasitics give (see `Clocks`_).

The check ``make boundary-model`` times each port group at every corner and
mode through the model and through the routed netlist with its SPEF, with a
buf_4 driving every input, 10 fF on every output and the derates on both
sides. On run 41 (release 1.4) every group agrees within 5.3 ps at ss,
2.2 ps at tt and 1.7 ps at ff, against a tolerance of 10 ps or 1% of the arc,
whichever is larger. The method is in ``runs/15_handoff.rst``. The models
belong to run 41's layout only. Release 1.4's rerouting changed their table
values by up to 9 ps against release 1.3's, so take the new ones even though
the abstract stays. After a change of the layout ``make update-views`` writes
them again, and sign-off holds the committed copies equal to the built ones
within 1%.

Resets
------

Each clock domain has its own active-low reset. core_rst_n, rx_rst_n and
lb_rst_n may be asserted at any time, and each is released through a
two-stage synchronizer in its own domain. hresetn must be released
synchronously to hclk, as AHB-Lite requires, and is timed as an AHB input.
All four may be asserted together in any order. Hold each for at least its
minimum length, which covers the synchronizers, the buffer pointers and the
bridge handshake that it must clear:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - core_rst_n
     - 16 core_clk cycles and 4 hclk cycles
     - Every core_clk register returns to reset, and the first epoch starts in
       the third core cycle after the release. lb_adc_en, mod_epoch and
       mod_chip fall at once. Both buffers' read sides go idle, the history
       records are marked invalid (the memories keep their contents), and
       every AHB access is answered with ERROR until the release has crossed
       into hclk.
   * - rx_rst_n
     - 4 rx_fclk cycles with the clock running, and at least 4 core_clk cycles
     - The receive write side clears. The read side goes idle, shows
       ``STATUS.RX_RUNNING`` low, marks the current receive epoch invalid and
       restarts on its own after the release.
   * - lb_rst_n
     - 4 lb_fclk cycles with the clock running, and at least 4 core_clk cycles
     - As rx_rst_n, for the loopback buffer. With lb_fclk stopped the reset
       asserts at once and is released at the second lb_fclk edge after
       lb_rst_n rises.
   * - hresetn
     - 2 hclk cycles
     - The AHB slave and the hclk side of the bridge clear. An access that
       the core had already received is completed there, and one that it had
       not is not performed. The first transfer after the release is accepted
       and completed. irq keeps following ``IRQ_STATUS``.

The plan (section Clocks and resets) and the interface document (section Bus
protocol) give the cycle-exact behaviour, including when the first AHB
transfer after a core reset is accepted.

Loopback ADC
------------

lb_adc_en requests the loopback ADC around each calibration epoch. Start
lb_fclk and its data no later than ``LB_LEAD`` - 32 core cycles after
lb_adc_en rises (``LB_LEAD`` is 256 after reset), and stop them, if you wish,
once lb_adc_en has fallen. A late start makes that calibration epoch invalid,
which the block reports rather than uses (see the plan, section Epoch timer).

Scan
----

The block has eight chains, stitched by location after placement. Their
lengths come from the placement log of release 1.3's layout (run 40,
``3_1_place_gp_skip_io.log``), which release 1.4 keeps, and ``make
scan-shift`` shifted a marker through every chain of run 41's routed netlist
at 20 MHz (SCAN PASS). The lengths are the same as in release 1.2, since the
spare flops stay outside the chains.

.. list-table::
   :header-rows: 1

   * - chain (scan_in, scan_out)
     - clock
     - flops
   * - 0 to 4
     - core_clk
     - 1,382 each
   * - 5
     - core_clk
     - 1,381
   * - 6
     - hclk
     - 93
   * - 7
     - rx_fclk, then lb_fclk through a lockup latch
     - 200 + 200

The longest chain takes 1,382 shift cycles, 69.1 us at 20 MHz. In the
functional mode you hold scan_mode and scan_en at 0. To shift, hold both at 1
and run every clock at 20 MHz. With scan_mode high every reset synchronizer
passes its raw reset pin, so hold core_rst_n, rx_rst_n and lb_rst_n high while
shifting. scan_mode also opens every clock gate of the RTL except the
correlator's 64 upper tap gates, which since release 1.4 take scan_en as their
test enable. scan_en opens those and the clock gates that synthesis inferred.
In a capture cycle the upper tap gates therefore follow their own enables.

The lockup latch (``scan_lockup``) is transparent while rx_fclk is low and
holds the last rx_fclk bit of chain 7 through the high phase. Drive rx_fclk and
lb_fclk from the same tester clock while shifting, so that both rise together
and the latch absorbs the difference between their trees. The shift budgets
are in `Timing at the boundary`_. A capture cycle, with scan_mode high and
scan_en low, is not a mode of the constraints and has not been timed.
