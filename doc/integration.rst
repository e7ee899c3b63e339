Integration notes
=================

``twtt`` reaches the chip top as a hard macro. You place it, connect its two
supplies and its 163 signal pins, time the chip with its models and run its scan
chains. Every figure here was measured on the layout of release 2.0 (run 46)
unless it names another source. ``make views`` writes the hand-off files into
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
     - the routed netlist, without taps, fill and decaps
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
budgets count from the same point as in `Timing at the boundary`_.

Outline and pins
----------------

The die is 2,005.88 by 1,336.92 um (2,681,701 um2, aspect 1.500), with its
origin at the lower left corner (``FOREIGN twtt 0 0``). The core lies at least
15 um inside the die edges. That margin holds no rows, and the pins sit on the
die edge. The positions below are pin centres in the abstract, and the DEF of
the same layout gives the same ones for all 163 signal pins. The west and east
pins are met3 shapes of 0.8 by 0.3 um, and the north and south pins met2 shapes
of 0.14 by 0.485 um.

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
   * - PPS and modulator
     - east, met3
     - pps_in, mod_epoch, mod_chip
     - 88.40 um, then 55.76 um
     - y = 760.58 (pps_in) to 904.74 (mod_chip), mod_epoch at 848.98
   * - AHB-Lite and irq, 93 pins
     - north, met2
     - as the pin placer chose, not by bus: 67 pins from haddr[10] to
       hrdata[25], then 14 pins with gaps of up to 8.28 um from hwdata[13]
       to hrdata[17], then after a gap of 17.48 um 12 pins from hrdata[5]
       to hwdata[18]
     - 0.92 um
     - x = 1,402.31 (haddr[10]) to 1,530.19 (hwdata[18]), hresetn at
       1,439.11, irq at 1,457.51, hclk at 1,458.43
   * - core clock, core reset and scan, 20 pins
     - south, met2
     - scan_in[7], scan_out[7], scan_in[5], scan_out[4], scan_mode, then
       after a gap of 20.24 um core_clk, scan_en, scan_in[3], scan_in[0],
       scan_in[6], scan_out[5], scan_out[6], scan_out[1], scan_in[2],
       scan_out[0], scan_in[1], scan_in[4], scan_out[3], core_rst_n,
       scan_out[2]
     - 0.92 um, 3.68 um before scan_mode
     - x = 698.51 (scan_in[7]) to 738.07 (scan_out[2]), core_clk at 725.19

Each ADC lane group is centred on its forwarded clock pin, as the
specification asks. Read the exact position of any AHB pin from the abstract.

The abstract blocks li1 and met1 to met5 over the whole die, so your router
must not cross the block on any layer. Reach every signal pin from outside the
die, on its own layer, and the supply pins at the die edge (see `Supplies and
power`_).

Release 2.0 against release 1.5
-------------------------------

Release 2.0 is an all-layer revision of release 1.5 with the same function at
the ports. Its RTL holds both of release 1.5's metal-only changes and a new core
reset synchronizer, and it was synthesized, placed and routed again from the
start. For you the following changed:

.. list-table::
   :header-rows: 1

   * - view
     - release 1.5 (run 42)
     - release 2.0 (run 46)
   * - outline
     - 2,005.42 by 1,336.92 um
     - 2,005.88 by 1,336.92 um, 0.46 um wider
   * - west pins (ADC ports, lb_adc_en)
     - 47 pins from y = 498.10 to 843.54 um
     - unchanged, all 47
   * - east, north and south pins
     - east pins at y = 771.46 to 786.42 um, north pins from
       x = 1,402.31 um, south pins in another order
     - 112 placed again, most in a new order (see `Outline and pins`_),
       with the east pins at y = 760.58 to 904.74 um. haddr[10] to
       haddr[13] kept their positions.
   * - supply pins
     - 94 VDD and 96 VSS on met5, east column at x = 2,003.82 to 2,005.42 um
     - the same pins at the same heights, east column at x = 2,004.28 to
       2,005.88 um
   * - blockages of the abstract
     - li1 and met1 to met5 over the whole die
     - the same, over the new outline
   * - models
     - six, with an arc from core_rst_n to lb_adc_en in the shift models
     - six, with the same 174 pins and arc types and new values; the
       shift models have no arc from core_rst_n to lb_adc_en, which now comes
       from its own register
   * - core reset
     - see `Resets`_
     - the clocked and gate resets assert one edge later, a reset that no
       core_clk edge sees leaves the registers on the gate reset as they
       were, and core_rst_n must stay high for three core_clk cycles between
       resets

Take the new abstract, GDS, netlist, SPEF and models together, and place the
block again, because none of release 1.5's views fits release 2.0. The
budgets, the clocks, the supply pair and the scan protocol are unchanged.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at the core voltage of the
corner. Inside, the cells' VPWR and VPB and the SRAMs' vccd1 join VDD, and
VGND, VNB and vssd1 join VSS. The block's grid is met1 rails, met4 straps
(1.6 um wide, 27.14 um pitch) and met5 straps, which also pass over the
macros and join their met4 supply stripes.

Every met5 strap runs horizontally across the whole die, from x = 0 to
2,005.88 um, and ends in a supply pin at each die edge. The pins are met5
squares of 1.6 by 1.6 um, at x = 0 to 1.6 um on the west edge and at
x = 2,004.28 to 2,005.88 um on the east edge. They are the block's only supply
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
from the chip's supply pads to the block's pins.

Sign-off's static IR-drop analysis of run 46 takes 49.9 mW at 1.8 V (the
cells' power over the whole workload at tt and 5 mW for each macro), with
ideal supplies at every pin on both edges. The worst drop inside the block is
2.12 mV (0.12%) on VDD and 2.05 mV (0.11%) on VSS, both in the logic band at
about x = 645 um, y = 695 um, well within the block's 18 mV. Of the 27.7 mA,
14.9 mA enter through the west pins and 12.8 mA through the east pins, and no
pin carries more than 1.55 mA on VDD or 1.68 mA on VSS.

Power. The block's own check (``make idle-power``) compares two windows of the
testbench workload of the same length, one at full load with partner ranging
on and one with ranging idle. lb_fclk was stopped in both, as outside
calibration epochs.

.. list-table::
   :header-rows: 1

   * - figure (run 46)
     - ss_100C_1v60
     - tt_025C_1v80
   * - cells at full load (clock tree)
     - 17.182 mW (9.026 mW)
     - 21.072 mW (11.034 mW)
   * - cells with ranging idle (clock tree)
     - 1.889 mW (1.283 mW)
     - 1.944 mW (1.520 mW)
   * - idle over full load
     - 11.0%
     - 9.2%
   * - six SRAMs at full load, idle
     - 0.232 mW, 0.097 mW
     - 0.232 mW, 0.097 mW

The SRAMs have a typical view only, so their figures are the same at both
corners and are estimates. Each macro is clocked only for its accesses, so
the view's figures are small. For the chip's supply budget at full load, allow
51.1 mW at tt: the cells' 21.072 mW and 5 mW for each of the six
macros, the figure that the specification sets for the IR-drop analysis,
which covers the view's estimate.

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
table gives the latency from each clock pin to its earliest and latest
register clock pin, SRAMs and the scan lockup latch included, at a 0.1 ns
transition at the pin and without derate. These are the figures of the
models' clock tree arcs (`Timing models`_), which rest on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - core_clk
     - 2.204 to 3.098
     - 1.183 to 1.706
     - 0.779 to 1.131
   * - rx_fclk
     - 1.319 to 1.341
     - 0.724 to 0.756
     - 0.485 to 0.515
   * - lb_fclk
     - 1.297 to 1.315
     - 0.713 to 0.726
     - 0.477 to 0.489
   * - hclk
     - 0.874 to 0.908
     - 0.477 to 0.508
     - 0.320 to 0.347

The earliest core_clk figures are those of the six SRAMs' clock pins. Their
gates stay beside the macros, and their leaves are not padded (see the plan,
section Clock gating), so the earliest core_clk flop comes about 0.58 ns later
at ss.

The late core_clk figure at ss is the one that the specification limits to
3.5 ns. The block's check ``make clock-tree`` drives core_clk from a buf_4, as
the block's constraints do, and applies the block's 5% late derate. It gives
3.289 ns with a skew of 0.295 ns across the core_clk flops, within the
limits of 3.5 and 0.6 ns. The block aims at 3.0 and 0.4 ns
to leave room for the chip top, and run 46 misses the first of them.

Sign-off extracts the same layout with a resistance set for each via layer,
which the hand-off extraction leaves out. Read with sign-off's ss parasitics
of run 46, ``make clock-tree`` gives 3.304 ns and a skew of 0.309 ns, 15 ps
later than with the hand-off extraction. Your core_clk tree must allow for
3.304 ns when it balances the block against its other sinks, which covers
both extractions. Sign-off's clock check puts the mean core_clk arrival at the
16 core_clk port registers at 3.006 ns at ss, with every one of them within
0.085 ns of it.

The ADC clocks are not balanced at the top. Their lanes are timed against the
forwarded clock at the block's pin, so route each lane group and its clock pin
with matched delays. The capture is hold-bound, since data changes 1.0 ns
after the forwarded edge. Inside the block the spread across the 21 lanes of a
port is 0.090 ns at worst, on the receive port for rising data at ss
(``make lane-spread``, against 0.5 ns). The loopback port spreads 0.055 ns at
worst.

Timing at the boundary
----------------------

The budgets below are those of the block's constraints and of sign-off, and
they are release 1.5's. An input range gives the earliest and latest change of
the data after the reference edge, and an output range the minimum and
maximum output delay outside the block. The ADC lanes in the functional mode
count from the forwarded clock's edge at the pin. Every other budget counts
from the mean arrival of its clock at the block's registers, so it holds as
stated when your tree balances the block's insertion against its own sinks.
Each budget assumes a buf_4 driving every input and 10 fF on every output.
Inside the block, each input whose first load lay more than 100 um from its
pin drives a buf_4 placed just inside the core beside the pin. On run 46
these are 50 inputs: core_rst_n, haddr[2], [4], [6] to [9], [11] and [13],
hwdata[0] to [31], pps_in and scan_in[0] to [7]. Each of
the 42 ADC data lanes passes a delay cell (dlygate4sd3_1) in front of its
capture flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift (20 MHz)
     - worst slack, func, run 46 (setup at ss, hold at ff)
   * - rx_i, rx_q, rx_ovr
     - rx_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.360, +0.785 ns
   * - lb_i, lb_q, lb_ovr
     - lb_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.362, +0.815 ns
   * - mod_epoch, mod_chip, lb_adc_en
     - core_clk
     - output 0.0 to 5.5 ns
     - output 0.0 to 5.5 ns
     - +4.010 (mod_epoch), +0.348 ns (lb_adc_en)
   * - pps_in
     - core_clk
     - input 0.0 to 4.9 ns
     - input 0.0 to 4.9 ns
     - +4.744, +0.174 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input 0.0 to 9.0 ns
     - input 0.0 to 9.0 ns
     - +8.315, +0.139 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output 0.0 to 9.0 ns
     - output 0.0 to 9.0 ns
     - +8.910, +0.259 ns
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - +6.754 (in), +6.716 ns (out) for all scan pins, hold +0.224 and
       +0.450 ns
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

The slacks are those of ``make worst-paths`` on run 46, which times the routed
layout with the open extractor's parasitics, and the hand-off SDC files hold
the budgets of the table. In the shift mode every setup slack at the ports with
a budget is above +36 ns, and hold is as in the functional mode except for the
ADC lanes (+1.27 ns). The smallest margins are the hold of the AHB inputs
(+0.139 ns) and of pps_in (+0.174 ns).

Sign-off's full run on run 46 passed. With its own extraction it gives a worst
setup slack of +1.217 ns (func, ss) and a worst hold slack of +0.090 ns (ff),
both inside the block, and its worst register clock pin slew is 127 ps at tt,
against 150 ps.

Timing models
-------------

One Liberty model is written for each corner and mode, with the cell
``twtt``: ``views/twtt.CORNER.MODE.lib`` for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 in func and shift. Use the func models with scan_mode and scan_en
at 0 and the shift models for shifting at 20 MHz. Each model is written from
its mode's constraints without driving cells and with propagated clocks, so
its arcs take the input transition and the load that your design gives. The
models hold timing only, no power. The writer leaves out path exceptions with
``-through`` or ``-to``, so a model may be tighter than the block.

Derate the twtt instance at the top with the chip's 5% early and late derate,
like any other cell. The models' setup and hold arcs already include the
block's derates, but their clock-to-output arcs do not, and a timer derates a
model's delay arcs but not its check arcs. The chip's derate on the instance
therefore reproduces the block's own timing.

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
without derate, for the earliest and latest clock pin of the domain with the
SRAMs and the lockup latch included. The insertion table in `Clocks`_ reads
them at a 0.1 ns transition. Like the hand-off SPEF they rest on, their
core_clk arcs are about 15 ps shorter at ss than sign-off's parasitics give
(see `Clocks`_).

The check ``make boundary-model`` times each port group at every corner and
mode through the model and through the routed netlist with its SPEF, with a
buf_4 driving every input, 10 fF on every output and the derates on both
sides. On run 46 every group agrees within 7.8 ps at ss, 4.3 ps at tt and
2.9 ps at ff, against a tolerance of 10 ps or 1% of the arc, whichever is
larger. The run record Hand-off views and the boundary check gives the
method.

The models belong to run 46's layout only. After a change of the layout
``make update-views`` writes them again, and sign-off holds the committed
copies equal to the built ones within 1%.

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
     - 16 core_clk cycles with the clock running and 4 hclk cycles, then
       high for at least 3 core_clk cycles before the next assertion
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

Core reset. core_rst_n clears the registers on the asynchronous core reset at
once, whether or not core_clk runs. The registers of lb_adc_en, mod_epoch and
mod_chip are among them. At ss they fall at most 4.972 ns after core_rst_n
(lb_adc_en 3.993, mod_epoch 4.972 and mod_chip 4.630 ns by ``make
review-reset-pin-paths``), within the 6.5 ns that the 12 ns reset bound leaves
beside the 5.5 ns output delay. Inside the block, a synchronizer derives two
more resets from core_rst_n. The clocked reset, which the logic in front of the
SRAM pins takes, and the gate reset, which the registers behind the clock
gates' enables take, are asserted at the second core_clk edge after core_rst_n
falls, or at the third when the register that samples the assertion settles
late. Both change only on clock edges, so no enable changes inside a clock
gate's latch window. At the release, the asynchronous and gate resets end at
the second edge after core_rst_n rises and the clocked reset one edge later,
and the first epoch starts in the third core cycle.

Keep core_rst_n high for at least three core_clk cycles between two resets.
A reset asserted again sooner can change the gate reset between clock edges.

core_clk must run while core_rst_n is low. A reset that no core_clk edge sees,
because core_clk is stopped from before core_rst_n falls until after it rises
or because core_rst_n pulses between two edges, clears only the registers on
the asynchronous reset, and the pins fall at once as above. The synchronizer's
first stage is released at the first edge whatever the clocked reset has done,
so its second stage rises again at the second edge, the edge at which the
clocked reset falls. The gate reset, which needs both low, is then never
asserted, and the registers on it (the epoch counter, the ranging gate control
and the loopback request) keep the state they had before the reset, so the
first epoch does not start in the third cycle after the release. This is open
in the design review (row RS2), and the simulator bench ``make
review-stopped-clock-reset`` fails on release 2.0 for this reason. Release 1.5
asserted its gate reset at the first edge and did not have this fault. The AHB
slave learns of the core reset only through the clocked reset, so while
core_clk is stopped it does not answer with ERROR. Keep the bus idle until
core_clk runs and the reset has ended.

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
lengths come from the placement log of run 46. ``make scan-shift`` shifted a
marker through every chain of the routed netlist at 20 MHz (SCAN PASS).

.. list-table::
   :header-rows: 1

   * - chain (scan_in, scan_out)
     - clock
     - flops
   * - 0 to 4
     - core_clk
     - 1,393 each
   * - 5
     - core_clk
     - 1,392
   * - 6
     - hclk
     - 93
   * - 7
     - rx_fclk, then lb_fclk through a lockup latch
     - 200 + 200

The longest chain takes 1,393 shift cycles, 69.65 us at 20 MHz. In the
functional mode you hold scan_mode and scan_en at 0. To shift, hold both at 1
and run every clock at 20 MHz. With scan_mode high every reset synchronizer
passes its raw reset pin, so hold core_rst_n, rx_rst_n and lb_rst_n high while
shifting. scan_mode also opens every clock gate of the RTL except the
correlator's 64 upper tap gates, which take scan_en as their test enable.
scan_en opens those and the clock gates that synthesis inferred. In a capture
cycle the upper tap gates therefore follow their own enables.

The lockup latch (``scan_lockup``) is transparent while rx_fclk is low and
holds the last rx_fclk bit of chain 7 through the high phase. Drive rx_fclk and
lb_fclk from the same tester clock while shifting, so that both rise together
and the latch absorbs the difference between their trees. The shift budgets
are in `Timing at the boundary`_. A capture cycle, with scan_mode high and
scan_en low, is not a mode of the constraints and has not been timed.

What was not measured
---------------------

The following were not measured on run 46:

- the mean clock arrival over all of a clock's registers, which the budgets
  count from. Sign-off gives the mean over the port registers only (see
  `Clocks`_)
- whether any path runs from an input to an SRAM pin or from an SRAM to an
  output, which would bring the SRAMs' typical-only view into the models
- the capture cycle of scan, as before

The SRAMs have a typical view only, so their power and every path through them
are estimates.
