Integration notes
=================

``twtt`` reaches the chip top as a hard macro. You place it, connect its two
supplies and its 163 signal pins, time the chip with its models and run its scan
chains. Everything here comes from the layout of run 25 in the runs table
(release 1.1, recorded in ``runs/18_clock_trunk.rst``), unless a figure names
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
     - the routed netlist with its 47 antenna diodes, without taps, fill and
       decaps
   * - ``twtt.CORNER.spef``
     - parasitics of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, extracted
       with the kit's max, nom and min rules from the same DEF and by the same
       extractor as in sign-off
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
way with the ss SPEF, the worst setup slack is +1.414 ns and lb_adc_en keeps
+2.290 ns, as in the worst-path report of the same layout.

Outline and pins
----------------

The die is 1,987.48 by 1,336.92 um (2,657,100 um2, aspect 1.487), with its
origin at the lower left corner (``FOREIGN twtt 0 0``). The core lies at least
15 um inside the die edges. That margin holds no rows, and the pins sit on the
die edge. The positions below are pin centres in the abstract of run 25,
and the DEF of the same layout (``build/twtt/views/final.def``) gives the same
ones. The west and east pins are met3 shapes of 0.8 by 0.3 um, and the north
and south pins met2 shapes of 0.14 by 0.485 um.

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
     - 5.44 um, then 112.88 um
     - y = 783.70 (mod_chip) to 902.02 (pps_in)
   * - AHB-Lite and irq, 93 pins
     - north, met2
     - as the pin placer chose, not by bus: 70 pins from haddr[0] to hclk,
       then irq, hwdata[30] and hrdata[14], htrans[0] alone, and 19 pins from
       hwdata[29] to hrdata[16]
     - 0.92 um
     - x = 1,393.11 (haddr[0]) to 1,520.99 (hrdata[16]), hclk at 1,456.59,
       hresetn at 1,421.63, irq at 1,469.47
   * - core clock, core reset and scan, 20 pins
     - south, met2
     - scan_in[4], scan_in[7], scan_out[3], scan_out[7], scan_mode, then
       core_clk, scan_en, scan_in[0] to [3], scan_in[5], scan_in[6],
       scan_out[0] to [2], scan_out[4] to [6], core_rst_n
     - 0.92 um
     - x = 698.51 (scan_in[4]) to 738.07 (core_rst_n), core_clk at 725.19

Each ADC lane group is centred on its forwarded clock pin, as the
specification asks. Read the exact position of any AHB pin from the abstract.

The abstract blocks li1 and met1 to met5 over the whole die, so your router
must not cross the block on any layer. Reach every signal pin from outside the
die, on its own layer, and the supply pins at the die edge (see `Supplies and
power`_).

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at the core voltage of the
corner. Inside, the cells' VPWR and VPB and the SRAMs' vccd1 join VDD, and
VGND, VNB and vssd1 join VSS. The block's grid is met1 rails, met4 straps
(1.6 um wide, 27.14 um pitch) and met5 straps, which also pass over the
macros and join their met4 supply stripes.

Every met5 strap runs horizontally across the whole die, from x = 0 to
1,987.48 um, and ends in a supply pin at each die edge. The pins are met5
squares of 1.6 by 1.6 um, at x = 0 to 1.6 um on the west edge and at
x = 1,985.88 to 1,987.48 um on the east edge. They are the block's only supply
pins:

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
from the chip's supply pads to the block's pins. Sign-off of the grid run
(commit 2800c9f, the flow rebuilt with the supply pins at the strap ends)
fed each net at its pins alone, at tt and 1.8 V with 62.12 mW drawn:

.. list-table::
   :header-rows: 1

   * - net
     - static drop
     - worst place
     - current through the west and east pins
   * - VDD
     - 0.149% (2.68 mV)
     - u_hist.u_hist_rx1.u_sram, at (1,079.83, 232.75)
     - 18.8 and 15.7 mA, at most 2.1 mA a pin
   * - VSS
     - 0.141% (2.54 mV)
     - u_hist.u_hist_lb1.u_sram, at (1,079.83, 1,113.65)
     - 18.8 and 15.7 mA, at most 2.3 mA a pin

Of the 62.12 mW, 41.66 mW is the macros' (the SRAM view's power plus the 5 mW
a macro that the specification sets for this analysis). The SRAMs have a
typical view only, so these figures are estimates. Sign-off reports current
density without judging it. In the grid run the densest segments lie on the
outermost met4 straps beside the edge macros (x = 20.81 and 1,970.25 um), with
2.4 mA in 1.6 um (1.5 mA per um of width). A feed from one edge alone was not run. The plan's
hand estimate puts it at 0.72%, still within the block's share.

Power. The block's own check (``make idle-power``, run 25) compares two
windows of the testbench workload of the same length, one at full load with
partner ranging on and one with ranging idle. lb_fclk was stopped in both, as
outside calibration epochs. Sign-off reports the average over the whole
workload at tt.

.. list-table::
   :header-rows: 1

   * - figure (run 25)
     - ss_100C_1v60
     - tt_025C_1v80
   * - cells at full load (clock tree)
     - 18.96 mW (9.14 mW)
     - 23.44 mW (11.23 mW)
   * - cells with ranging idle (clock tree)
     - 2.30 mW (1.65 mW)
     - 2.50 mW (2.00 mW)
   * - idle over full load
     - 12.1%
     - 10.7%
   * - six SRAMs at full load, idle
     - 12.27 mW, 0.17 mW
     - 12.27 mW, 0.17 mW
   * - sign-off, whole workload
     - not run
     - 63.61 mW

The SRAMs have a typical view only, so their figures are the same at both
corners and are estimates. Sign-off's 63.61 mW is 21.9 mW of cells and
41.7 mW of macros, which is the SRAM view's 11.7 mW plus the 5 mW a macro
that the specification sets for the IR-drop analysis. For the chip's supply
budget at full load, 23.4 mW of cells and 30 mW for the macros (53.4 mW at
tt) covers both SRAM estimates.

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
     - 2.671
     - 2.509 to 2.772
     - 2.384 to 2.911
   * - core_clk
     - tt
     - 1.468
     - 1.392 to 1.531
     - 1.323 to 1.608
   * - core_clk
     - ff
     - 0.970
     - 0.919 to 1.022
     - 0.873 to 1.073
   * - rx_fclk
     - ss
     - 1.335
     - 1.327 to 1.360
     - 1.260 to 1.428
   * - rx_fclk
     - tt
     - 0.738
     - 0.731 to 0.764
     - 0.694 to 0.802
   * - rx_fclk
     - ff
     - 0.497
     - 0.492 to 0.519
     - 0.467 to 0.545
   * - lb_fclk
     - ss
     - 1.277
     - 1.274 to 1.281
     - 1.210 to 1.345
   * - lb_fclk
     - tt
     - 0.708
     - 0.706 to 0.713
     - 0.671 to 0.748
   * - lb_fclk
     - ff
     - 0.477
     - 0.475 to 0.480
     - 0.451 to 0.504
   * - hclk
     - ss
     - 0.939
     - 0.894 to 0.954
     - 0.850 to 1.002
   * - hclk
     - tt
     - 0.520
     - 0.510 to 0.526
     - 0.484 to 0.552
   * - hclk
     - ff
     - 0.350
     - 0.345 to 0.354
     - 0.327 to 0.372

These figures were measured on the hand-off files of run 25, the routed
netlist ``twtt.v`` with its antenna diodes and the SPEF of each corner, in one
OpenSTA session a corner with that corner's cell Liberty and the SRAMs'
typical view. The four clocks were propagated from their pins at a 0.1 ns
input transition, with scan_mode and scan_en at 0. The mean is the average,
over the clock's edge-triggered registers (8,285, 200, 200 and 93), of the
midpoint between early and late arrival. Clock gates, the scan lockup latch
and the SRAMs are left out. On run 22, without derate, the SRAMs' clock pins
saw core_clk at 2.893 to 2.941 ns at ss and the lockup latch saw rx_fclk at
1.25 ns, a 0.2 ns transition at the pin added about 0.05 ns at ss, and every
clock at every corner came within 8 ps of sign-off's mean, so the hand-off
parasitics reproduced sign-off's clock arrivals. These comparisons were not
repeated on run 25. The late core_clk figure at ss is the one that the
specification limits to 3.5 ns, and
the block's own check (``make clock-tree``, run 25) gives it as 2.95 ns with a
skew of 0.28 ns.

The ADC clocks are not balanced at the top. Their lanes are timed against the
forwarded clock at the block's pin, so route each lane group and its clock pin
with matched delays. The capture is hold-bound, since data changes 1.0 ns
after the forwarded edge. Inside the block the spread across the 21 lanes of a
port is 0.219 ns at worst (``make lane-spread``, run 25, against 0.5 ns).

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
run 25 these are 20 inputs: scan_in[0] to [7], pps_in, core_rst_n, scan_mode,
haddr[11], hwdata[5] and hwdata[25] to [31].

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift (20 MHz)
     - worst slack, func, run 25 (setup at ss, hold at ff)
   * - rx_i, rx_q, rx_ovr
     - rx_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.295, +0.783 ns
   * - lb_i, lb_q, lb_ovr
     - lb_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.299, +0.832 ns
   * - mod_epoch, mod_chip, lb_adc_en
     - core_clk
     - output 0.0 to 5.5 ns
     - output 0.0 to 5.5 ns
     - +1.896 (lb_adc_en), +0.471 ns (mod_epoch)
   * - pps_in
     - core_clk
     - input 0.0 to 4.9 ns
     - input 0.0 to 4.9 ns
     - +5.160, +0.186 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input 0.0 to 9.0 ns
     - input 0.0 to 9.0 ns
     - +7.472, +0.137 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output 0.0 to 9.0 ns
     - output 0.0 to 9.0 ns
     - +8.442, +0.270 ns
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - +7.197 (in), +6.763 ns (out) for all scan pins, hold +0.207 and
       +0.391 ns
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

The slacks are those of ``make worst-paths`` on run 25. In the shift mode
every setup slack at the boundary is above +36 ns, and hold is as in the
functional mode except for the ADC lanes (+1.28 ns). The smallest margins are
the hold of the AHB inputs (+0.137 ns) and of pps_in (+0.186 ns).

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
the models passes through an SRAM. A timing run of run 22's netlist in both
modes found no path from an input to an SRAM pin and none from an SRAM to an
output, so the SRAMs' typical-only view does not enter the models.

Derate the twtt instance at the top with the chip's 5% early and late derate,
like any other cell. The models' setup and hold arcs already include the
block's derates, but their clock-to-output arcs do not, and a timer derates a
model's delay arcs but not its check arcs. The chip's derate on the instance
therefore reproduces the block's own timing, and the boundary check below
times the models in the same way.

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
without derate, for the earliest and latest clock pin of the domain with the
SRAMs and the lockup latch included. On run 22 they agreed within 1 ps with
the earliest and latest clock pin in the measurement of the insertion table;
on run 25 they were not compared.

The check ``make boundary-model`` times each port group at every corner and
mode through the model and through the routed netlist with its SPEF, with a
buf_4 driving every input, 10 fF on every output and the derates on both
sides. On run 25 every group agrees within 6.3 ps, against a tolerance of
10 ps or 1% of the arc, whichever is larger. The method is in
``runs/15_handoff.rst``. The models belong to run 25's layout only. After a
change of the layout ``make update-views`` writes them again, and sign-off
holds the committed copies equal to the built ones within 1%.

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
lengths come from the placement log of run 25
(``3_1_place_gp_skip_io.log``), and ``make scan-shift`` shifted a marker
through every chain of run 25's netlist at 20 MHz (SCAN PASS).

.. list-table::
   :header-rows: 1

   * - chain (scan_in, scan_out)
     - clock
     - flops
   * - 0 to 4
     - core_clk
     - 1,381 each
   * - 5
     - core_clk
     - 1,380
   * - 6
     - hclk
     - 93
   * - 7
     - rx_fclk, then lb_fclk through a lockup latch
     - 200 + 200

The longest chain takes 1,381 shift cycles, 69.1 us at 20 MHz. In the
functional mode you hold scan_mode and scan_en at 0. To shift, hold both at 1
and run every clock at 20 MHz. With scan_mode high every clock gate of the
RTL is open and every reset synchronizer passes its raw reset pin, so hold
core_rst_n, rx_rst_n and lb_rst_n high while shifting. scan_en also opens the
clock gates that synthesis inferred.

The lockup latch (``scan_lockup``) is transparent while rx_fclk is low and
holds the last rx_fclk bit of chain 7 through the high phase. Drive rx_fclk and
lb_fclk from the same tester clock while shifting, so that both rise together
and the latch absorbs the difference between their trees. The shift budgets
are in `Timing at the boundary`_. A capture cycle, with scan_mode high and
scan_en low, is not a mode of the constraints and has not been timed.
