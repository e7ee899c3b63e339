Integration notes
=================

``twtt`` reaches the chip top as a hard macro. You place it, connect its two
supplies and its 163 signal pins, time the chip with its models and run its scan
chains. Every figure here was measured on the layout of release 2.3 (run 56)
unless it names another run or says that it was not measured there. ``make
views`` writes the hand-off files into ``build/twtt/handoff``, and the abstract
and the six models are also committed in ``views/``:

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
budgets count from the same point as in `Timing at the boundary`_. The
functional SDC also times the reset arcs, which changes what your timer must
do with it (see `Timing the block alone`_).

The abstract and the six models in ``views/`` were written by ``make views``
from run 56's routed database and are the same files as those in
``build/twtt/handoff``. The same run wrote run 56's GDS, with 355 pin shapes
copied to the drawing datatype. No figure here comes from the GDS.

Outline and pins
----------------

The die is 2,001.80 by 1,334.54 um (2,671,482 um2, aspect 1.500), with its
origin at the lower left corner (``FOREIGN twtt 0 0``). The core lies at least
10 um inside the die edges (10.12 um on the west, 10.88 um on the south,
10.00 um on the east and 12.62 um on the north edge). That margin holds no
rows, and the pins sit on the die edge. The positions below are pin centres in
run 56's abstract, and run 56's final DEF gives the same shapes for all 163
signal pins and both supply nets. The west and east pins are met3 shapes of
0.8 by 0.3 um, and the north and south pins met2 shapes of 0.14 by 0.485 um.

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
     - y = 489.94 (lb_rst_n) to 609.62 (lb_ovr), lb_fclk at 549.78
   * - loopback request
     - west, met3
     - lb_adc_en, 2.72 um below lb_rst_n
     -
     - y = 487.22
   * - receive ADC, 23 pins
     - west, met3
     - rx_rst_n, rx_q[9] to rx_q[0], rx_fclk, rx_i[0] to rx_i[9], rx_ovr
     - 5.44 um
     - y = 718.42 (rx_rst_n) to 838.10 (rx_ovr), rx_fclk at 778.26
   * - modulator and PPS
     - east, met3
     - mod_epoch, mod_chip, pps_in
     - 172.72 um, then 19.04 um
     - y = 533.46 (mod_epoch) to 725.22 (pps_in), mod_chip at 706.18
   * - AHB-Lite and irq, 93 pins
     - north, met2
     - as the pin placer chose, not by bus: 14 pins from haddr[11] to
       htrans[0], then after a gap of 43.24 um 79 pins from hrdata[0] to
       hsize[0] without a further gap
     - 0.92 um
     - x = 1,400.47 (haddr[11]) to 1,527.43 (hsize[0]), hclk at 1,456.59,
       irq at 1,497.99, hresetn at 1,521.91
   * - core clock, core reset and scan, 20 pins
     - south, met2
     - scan_in[5], scan_in[7], scan_out[4], scan_out[7], then after a gap of
       22.08 um scan_en, core_clk, scan_mode, scan_out[5], scan_out[6],
       scan_out[3], scan_out[2], scan_out[1], scan_out[0], scan_in[6],
       scan_in[4], scan_in[3], scan_in[2], scan_in[1], scan_in[0],
       core_rst_n
     - 0.92 um
     - x = 693.91 (scan_in[5]) to 732.55 (core_rst_n), core_clk at 719.67

Each ADC lane group is centred on its forwarded clock pin, as the
specification asks. Read the exact position of any AHB pin from the abstract.

The abstract blocks li1 and met1 to met5 over the whole die, so your router
must not cross the block on any layer. Reach every signal pin from outside the
die, on its own layer, and the supply pins at the die edge (see `Supplies and
power`_).

Release 2.3 against release 2.2
-------------------------------

Release 2.3 is an all-layer revision of release 2.2, synthesized, placed and
routed again from the start. Its RTL keeps each gain's residual of the filter
in the gain's column register, in place of three registers of its own, and the
arithmetic and the cycle counts are unchanged. Synthesis gates the front
end's epoch-start registers again (81 register bits in small sets stay without
a gate of their own). Release 2.2 had left those registers without their
inferred gates, so they took every edge of the ranging clock, and the
new gates lower the power at full load. The ports, the registers and the
cycle timing at the ports are as in release 2.2.

The floorplan script now sizes the core for the synthesized netlist at 45%
starting utilization after it aligns the macro edges to the routing grid, with
a core margin of at least 10 um and an exact 1.5:1 outline, and the spare
cells are placed on top of the 45%. The die is smaller than release 2.2's, and
the pins were placed again on the new edges. For you the following changed:

.. list-table::
   :header-rows: 1

   * - view
     - release 2.2 (run 52)
     - release 2.3 (run 56)
   * - outline
     - 2,025.20 by 1,350.52 um
     - 2,001.80 by 1,334.54 um, 23.40 um narrower and 15.98 um lower
   * - core margin
     - at least 15 um
     - at least 10 um
   * - west pins (ADC ports, lb_adc_en)
     - 47 pins from y = 498.10 to 854.42 um
     - the same order, the loopback port and lb_adc_en 10.88 um lower and the
       receive port 16.32 um lower
   * - east pins
     - pps_in, mod_epoch, mod_chip at y = 730.66 to 889.78 um
     - mod_epoch, mod_chip, pps_in at y = 533.46 to 725.22 um, on the new
       edge
   * - north pins
     - 93 pins from x = 1,412.43 um
     - the same 93 pins in another order from x = 1,400.47 um, on the new
       edge
   * - south pins
     - 20 pins from x = 698.51 to 738.07 um
     - the same 20 pins in another order from x = 693.91 to 732.55 um
   * - supply pins
     - 96 VDD from y = 50.88 um and 96 VSS from y = 37.28 um on met5, east
       column at x = 2,023.60 to 2,025.20 um
     - 96 VDD from y = 37.28 um and 96 VSS from y = 23.68 um, every pin
       13.60 um lower, east column at x = 2,000.20 to 2,001.80 um. Each VDD
       pin now lies where a VSS pin of release 2.2 lay.
   * - blockages of the abstract
     - li1 and met1 to met5 over the whole die
     - the same, over the new outline
   * - models
     - six
     - six, with the same pins and arcs and new values
   * - scan chains 0 to 5 (core_clk)
     - 1,448 flops each in chains 0 to 4, 1,444 in chain 5
     - 1,427 flops each in chains 0 to 4, 1,423 in chain 5

Software sees no change. The registers are as the interface document gives
them (section Register map), and the filter takes the same cycles as before.
The block's constraints are unchanged, and so are the budgets, the clocks, the
supply pair, the grid's pitches and the scan protocol. The hand-off SDC files,
which name the netlist's pins, were written again from them.

The die of 2,671,482 um2 is within the outline goal of 2,690,000 um2 that the
frozen RTL set, which release 2.2 missed. Sign-off passes on run 56, so
release 2.3 is signed off. The figures that you need at the chip top compare
as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2 (run 52)
     - release 2.3 (run 56)
   * - die
     - 2,735,073 um2
     - 2,671,482 um2
   * - pin shift from release 2.2
     -
     - west -10.88 um (loopback port and lb_adc_en) or -16.32 um (receive
       port) in y, east -23.40 um in x and -5.44 to -282.88 um in y, north
       -15.98 um in y and -110.40 to +114.08 um in x, south -42.32 to
       +5.52 um in x
   * - sign-off
     - SIGNOFF FAIL, on the die area goal alone
     - SIGNOFF PASS
   * - worst setup and hold slack (sign-off)
     - +1.049 ns, +0.117 ns
     - +0.975 ns, +0.082 ns
   * - core_clk insertion and skew at ss (``make clock-tree``)
     - 3.220 ns, 0.262 ns
     - 3.195 ns, 0.315 ns
   * - the same with sign-off's parasitics
     - 3.226 ns, 0.267 ns
     - 3.208 ns, 0.316 ns
   * - core_clk and hclk insertion at ss in the models
     - 2.222 to 3.027 ns, 0.693 to 0.736 ns
     - 2.221 to 3.016 ns, 0.833 to 0.912 ns
   * - cells at full load and with ranging idle, ss
     - 17.556 mW, 1.654 mW (9.4%)
     - 16.348 mW, 1.726 mW (10.6%)
   * - block over the workload at tt (sign-off)
     - 50.30 mW
     - 48.92 mW
   * - static IR drop, VDD and VSS
     - 2.23 mV, 2.17 mV
     - 2.02 mV, 1.88 mV
   * - worst model arc error at ss, tt and ff
     - 6.5 ps, 2.0 ps, 1.7 ps
     - 5.2 ps, 2.2 ps, 1.7 ps

None of release 2.2's views fits release 2.3. Take the new abstract, GDS,
netlist, SPEF and models together, place the block again and route its
signal and supply pins again.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at the core voltage of the
corner. Inside, the cells' VPWR and VPB and the SRAMs' vccd1 join VDD, and
VGND, VNB and vssd1 join VSS. The block's grid is met1 rails, met4 straps
(1.6 um wide, 27.14 um pitch) and met5 straps, which also pass over the
macros and join their met4 supply stripes.

Every met5 strap runs horizontally across the whole die, from x = 0 to
2,001.80 um, and ends in a supply pin at each die edge. The pins are met5
squares of 1.6 by 1.6 um, at x = 0 to 1.6 um on the west edge and at
x = 2,000.20 to 2,001.80 um on the east edge. They are the block's only supply
pins:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - strap width
     - pitch
     - lowest and highest strap (y of the lower edge)
   * - VDD
     - 96, 48 on each edge
     - 1.6 um
     - 27.2 um
     - 37.28 and 1,315.68 um
   * - VSS
     - 96, 48 on each edge
     - 1.6 um
     - 27.2 um
     - 23.68 and 1,302.08 um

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

Sign-off's static IR-drop analysis of run 56, with ideal supplies at every pin
on both edges, gives a worst drop inside the block of 2.02 mV (0.11%) on VDD
and 1.88 mV (0.10%) on VSS, well within the block's 18 mV. Both lie at about
x = 597 um, y = 711 um, the VDD drop at the clock driver of the active-tap
gate of correlator group 0
(``clk_u_corr_g_group_0__u_group_u_gate_active_u_cell_driver``) and the VSS
drop at a cell beside it. Sign-off puts the block's power at 48.92 mW at tt
over the whole workload, 30.12 mW of it in the macros, for which it takes the
specification's 5 mW per macro on top of the SRAMs' typical view. The drop and
the power are therefore estimates. The same analysis gives the current in the
met5 strap at each pin. Of the 27.2 mA, 14.7 mA enters VDD through the west
pins and 12.5 mA through the east pins, and 15.1 mA and 12.1 mA leave VSS
through them. No pin carries more than 1.48 mA on VDD or 1.74 mA on VSS.

Power. The block's own check (``make idle-power``) compares two windows of the
testbench workload of the same length, one at full load with partner ranging
on and one with ranging idle, on the routed netlist of run 56. lb_fclk was
stopped in both, as outside calibration epochs.

.. list-table::
   :header-rows: 1

   * - figure (run 56)
     - ss_100C_1v60
     - tt_025C_1v80
   * - cells at full load (clock tree)
     - 16.348 mW (8.697 mW)
     - 20.040 mW (10.648 mW)
   * - cells with ranging idle (clock tree)
     - 1.726 mW (1.103 mW)
     - 1.737 mW (1.307 mW)
   * - idle over full load
     - 10.6%
     - 8.7%
   * - six SRAMs at full load, idle
     - 0.232 mW, 0.097 mW
     - 0.232 mW, 0.097 mW

The SRAMs have a typical view only, so their figures are the same at both
corners and are estimates. Each macro is clocked only for its accesses, so
the view's figures are small. For the chip's supply budget at full load, allow
50.1 mW at tt: the cells' 20.040 mW and 5 mW for each of the six macros, the
figure that the specification sets for the IR-drop analysis, which covers the
view's estimate.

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
     - 27.3 to 50 MHz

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
transition at the pin and without derate. These are the figures of run 56's
models' clock tree arcs (`Timing models`_), which rest on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - core_clk
     - 2.221 to 3.016
     - 1.194 to 1.660
     - 0.787 to 1.099
   * - rx_fclk
     - 1.299 to 1.324
     - 0.721 to 0.733
     - 0.486 to 0.496
   * - lb_fclk
     - 1.300 to 1.313
     - 0.715 to 0.733
     - 0.482 to 0.492
   * - hclk
     - 0.833 to 0.912
     - 0.471 to 0.499
     - 0.315 to 0.334

The earliest core_clk figures are those of the six SRAMs' clock pins, whose
gates stay beside the macros with unpadded leaves (see the plan, section Clock
gating). On run 56 the four history macros are reached first, and the earliest
core_clk flop about 0.47 ns after the first of them at ss. This was read from
the timer on run 56's routed layout, with the extraction of ``make
clock-tree``, and is not one of the own checks.

The late core_clk figure at ss is the one that the specification limits to
3.5 ns. The block's check ``make clock-tree`` drives core_clk from a buf_4, as
the block's constraints do, and applies the block's 5% late derate. On run 56
it gives 3.195 ns with a skew of 0.315 ns across the 8,558 core_clk flops,
within the limits of 3.5 and 0.6 ns. The block aims at 3.0 and 0.4 ns to
leave room for the chip top, and run 56 misses the first of them.

Sign-off extracts the same layout with a resistance set for each via layer,
which the hand-off extraction leaves out. Read with the ss parasitics of
sign-off's run on run 56, the check's script gives 3.208 ns and a skew of
0.316 ns, 13 ps later than with the hand-off extraction. Your core_clk tree
must allow for 3.208 ns when it balances the block against its other sinks,
which covers both extractions. Sign-off's clock check on run 56 puts the mean
core_clk arrival over the 8,558 core_clk flops at 2.912 ns at ss, and each of
the 16 core_clk port registers lies within 0.122 ns of it.

The ADC clocks are not balanced at the top. Their lanes are timed against the
forwarded clock at the block's pin, so route each lane group and its clock pin
with matched delays. The capture is hold-bound, since data changes 1.0 ns
after the forwarded edge. Inside the block the spread across the 21 lanes of a
port is 0.127 ns at worst, on the receive port for rising data at ss
(``make lane-spread`` on run 56, against 0.5 ns). The loopback port spreads
0.105 ns at worst.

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
pin drives a buf_4 placed just inside the core beside the pin. On run 56
these are 57 inputs: haddr[2] to [5] and [9] to [15], hsel, hsize[1], hwrite,
hwdata[0] to [31], pps_in, scan_en, scan_in[0] to [7] and scan_mode. hresetn
and core_rst_n have none. Each of the 42 ADC data lanes passes a delay cell
(dlygate4sd3_1) in front of its capture flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift (20 MHz)
     - worst slack, func, run 56 (setup at ss, hold at ff)
   * - rx_i, rx_q, rx_ovr
     - rx_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.238, +0.816 ns
   * - lb_i, lb_q, lb_ovr
     - lb_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.320, +0.803 ns
   * - mod_epoch, mod_chip, lb_adc_en
     - core_clk
     - output 0.0 to 5.5 ns
     - output 0.0 to 5.5 ns
     - +4.321 (lb_adc_en), +0.369 ns (mod_chip), and +0.989 ns on the
       reset bound (mod_chip)
   * - pps_in
     - core_clk
     - input 0.0 to 4.9 ns
     - input 0.0 to 4.9 ns
     - +5.107, +0.136 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input 0.0 to 9.0 ns
     - input 0.0 to 9.0 ns
     - +7.413, +0.131 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output 0.0 to 9.0 ns
     - output 0.0 to 9.0 ns
     - +8.582, +0.232 ns
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - +6.133 (in), +6.420 ns (out) for all scan pins, hold +0.112 and
       +0.366 ns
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
     - asynchronous, 12.0 ns to every clear that the pin reaches
     - asynchronous, 12.0 ns from the pin
     - see `Timing the block alone`_
   * - scan_mode, scan_en
     - none
     - held at 0
     - held at 1
     -

The slacks are those of ``make worst-paths`` on run 56, which times the
routed layout with the open extractor's parasitics, and the hand-off SDC files
hold the budgets of the table. The setup slacks of the three core_clk outputs
are those of their own registers. The reset bound is tighter, and its worst
path runs from core_rst_n through the asynchronous core reset tree and the
clear arc of mod_chip's register. The scan outputs' register paths are given
in the table. Their worst path in the functional mode runs under the 12 ns
crossing bound, from the core's clocked reset register through the clears of
the loopback request, of the loopback write side's reset synchronizer and of
u_lb_buf.wr_gray[3], the last register of chain 7, to scan_out[7]
(+2.174 ns). In the shift mode every setup slack at the ports with a budget
is above +36 ns, and hold is as in the functional mode except for the ADC
lanes (+1.295 ns). The smallest margins are the hold of the scan inputs
(+0.112 ns), of the AHB inputs (+0.131 ns) and of pps_in (+0.136 ns).

Sign-off on run 56, with its own extraction, gives a worst setup slack of
+0.975 ns (func, ss) on the reset bound from core_rst_n to mod_chip, and
+1.125 ns on register paths (from u_core_rst.srst_n to u_front.q_sin[15]).
Its worst hold slack is +0.082 ns (ff, from u_disc.meas_value[13] to the scan
data pin of u_regs.lb_result[57]), inside the block, and its worst register
clock pin slew is 134 ps at tt, against 150 ps. All 30 checks that apply
passed, among them the goals check with the die area, so the run ends SIGNOFF
PASS and release 2.3 is signed off.

Timing the block alone
~~~~~~~~~~~~~~~~~~~~~~

``twtt.func.sdc`` sets ``::sta_preset_clear_arcs_enabled`` to 1, which turns
on the registers' clear and preset arcs that a timer leaves out by default.
The functional constraints bound core_rst_n by 12.0 ns at every register clear
that it reaches, at mod_epoch, mod_chip and lb_adc_en (6.5 ns at the pin,
because the 5.5 ns output delay counts against the bound) and at the enables of
the ranging gate and the epoch timer's event and count gates. The paths to the
pins and to the gate enables pass through clear arcs, so they exist only with
the arcs on. Use a timer that takes this variable, or set the same option of
your own timer before you read the SDC. Without it those two bounds have no
path to time, and only the bound at the clears is checked.

With the arcs on, a register that drives a reset tree would also start setup
paths through the clear arcs of every register that the tree reaches. Two of
these cannot occur, and the SDC drops their setup checks, each only through the
clears of registers of the register's own clock:

- a falling output of each reset synchronizer's second stage (``*.stage2*``)
  at its own clock edge. The same clear holds the first stage low, so the
  second stage falls only through its clear.
- a falling output of the core reset's ``hold`` register at its own edge.
  ``hold`` falls only while the second stage is already low, so its fall
  never reaches the asynchronous or gate reset.

``make formal-reset-stage2`` proves both by induction. Your timer must take
``-fall_through`` and a ``-through`` list of clear pins for these exceptions
to match the block's. The core reset's path from its second stage through the
clear of the hclk reset synchronizer is a crossing into hclk, so the exceptions
leave it under the crossings' 12 ns bound (+6.546 ns at ss on run 56). The
rise of ``hold`` is still timed, as recovery at the clears (+6.641 ns at ss).
With the exceptions in place the block's worst setup paths are the reset
bound at mod_chip and ordinary register paths (see `Timing at the
boundary`_). Keep both exceptions when you edit the SDC. ``twtt.shift.sdc``
leaves the clear arcs off, because every reset pin is held high while
shifting.

Timing models
-------------

One Liberty model is written for each corner and mode, with the cell
``twtt``: ``views/twtt.CORNER.MODE.lib`` for ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 in func and shift. Use the func models with scan_mode and scan_en
at 0 and the shift models for shifting at 20 MHz. Each model is written from
its mode's constraints without driving cells and with propagated clocks, so
its arcs take the input transition and the load that your design gives. The
models hold timing only, no power. The writer leaves out path exceptions with
``-through`` or ``-to``, so a model may be tighter than the block. The 12 ns
bound from core_rst_n to the three core_clk output pins is such an exception.
The func models carry an arc from core_rst_n to each of these pins, so set
that bound at the top if you want it timed there.

The func models are written with the clear arcs on. On run 56 their
clock-to-output arcs of mod_epoch, mod_chip and lb_adc_en are those of the
pins' own registers: ``make boundary-model``, whose netlist side leaves the
clear arcs off, finds the latest within 2.7 ps and the earliest within 0.9 ps
at ss. The falls that the block's SDC drops (see `Timing the block alone`_)
therefore do not reach them. The reset tree reaches these pins only from
core_rst_n. The func models also carry arcs from core_rst_n to scan_out[1] and
scan_out[5], because chains 1 and 5 end on registers that the core reset
clears, and from core_rst_n and lb_rst_n to scan_out[7]. Chain 7 ends on
u_lb_buf.wr_gray[3], which the loopback write side's reset synchronizer
clears. lb_rst_n clears that synchronizer, and the core reset clears it
through the loopback request. The block gives those arcs no bound.

Derate the twtt instance at the top with the chip's 5% early and late derate,
like any other cell. The models' setup and hold arcs already include the
block's derates, but their clock-to-output arcs do not, and a timer derates a
model's delay arcs but not its check arcs. The chip's derate on the instance
therefore reproduces the block's own timing.

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
without derate, for the earliest and latest clock pin of the domain with the
SRAMs and the lockup latch included. The insertion table in `Clocks`_ reads
them at a 0.1 ns transition. Like the hand-off SPEF they rest on, their
core_clk arcs are about 13 ps shorter at ss than sign-off's parasitics give
(see `Clocks`_).

The check ``make boundary-model`` times each port group at every corner and
mode through the model and through the routed netlist with its SPEF, with a
buf_4 driving every input, 10 fF on every output and the derates on both
sides, against a tolerance of 10 ps or 1% of the arc, whichever is larger. The
run record Hand-off views and the boundary check gives the method. In the own
checks of run 56 it read run 56's models, netlist and SPEF and passed, with all
156 group figures within tolerance. The models agree with the netlist within
5.2 ps at ss (scan_out[7], against a tolerance of 43.1 ps), 2.2 ps at tt and
1.7 ps at ff in both modes, and lb_adc_en's clock-to-output maximum within
2.7 ps at ss.

The models belong to one layout only. After a change of the layout ``make
update-views`` writes them again, and sign-off holds the committed copies equal
to the built ones within 1%.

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
       every AHB transfer whose address phase ends after core_rst_n falls is
       answered with ERROR until the release has crossed into hclk.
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
mod_chip are among them. On run 56 at ss the pins fall at most 5.511 ns after
core_rst_n (lb_adc_en 5.101, mod_epoch 5.348 and mod_chip 5.511 ns by ``make
review-reset-pin-paths``), within the 6.5 ns that the 12 ns reset bound leaves
beside the 5.5 ns output delay. Inside the block, a synchronizer derives two
more resets from core_rst_n. The clocked reset, which the logic in front of the
SRAM pins takes, and the gate reset, which the registers behind the clock
gates' enables take, are asserted at the second core_clk edge after core_rst_n
falls, or at the third when the register that samples the assertion settles
late. Both change only on clock edges, so no enable changes inside a clock
gate's latch window. At the release, the asynchronous and gate resets end at
the second edge after core_rst_n rises (edge R) and the clocked reset one edge
later, and the first epoch starts in the third core cycle.

Keep core_rst_n high for at least three core_clk cycles between two resets.
A reset asserted again sooner can change the gate reset between clock edges.

A reset that no core_clk edge sees, because core_clk is stopped from before
core_rst_n falls until after it rises or because core_rst_n pulses between two
edges, clears the block like any other. The pins fall at once as above. When
core_clk runs, the clocked and gate resets are asserted at its second edge,
the third edge acts as edge R, and the first epoch starts at the fourth, so
every register reads its reset value from the first edges after core_clk
starts. Release 2.0 left the epoch counter, the ranging gate control and the
loopback request as they were after such a reset (review row RS2). ``make
review-stopped-clock-reset``, which failed on release 2.0, passes on the
release 2.3 RTL (24 resets).

Bus responses during a core reset. Since release 2.1 the slave refuses, with
the two-cycle ERROR response, every transfer whose address phase ends after
core_rst_n falls, whether or not core_clk runs, until the core is out of
reset. No request reaches the core from such a transfer. A reset synchronizer
in hclk, cleared by the core's asynchronous reset, starts the refusal as
core_rst_n falls. A transfer in progress at the fall ends with ERROR, or with
OKAY if the core had already answered it, and a write may or may not have been
performed. After the release, a transfer whose address phase ends at the
fourth rising hclk edge after the clocked reset's release, or later, is
accepted. One that ends at the second edge or earlier is answered with ERROR,
and one that ends at the third can get either response. Release 2.0 accepted
transfers for about three core and three hclk cycles after core_rst_n fell,
and with core_clk stopped it never refused one. Software that can reach the
block during a core reset must take ERROR there as a refused transfer and
repeat it after the reset.

The plan (section Clocks and resets) and the interface document (section Bus
protocol) give the cycle-exact behaviour. HRDATA is valid only in the last
cycle of an OKAY read, since a late answer of a withdrawn or refused transfer
can reach it afterwards.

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
lengths come from the placement log of run 56. ``make scan-shift`` shifted a
marker through every chain of run 56's routed netlist at 20 MHz (SCAN PASS).

.. list-table::
   :header-rows: 1

   * - chain (scan_in, scan_out)
     - clock
     - flops
   * - 0 to 4
     - core_clk
     - 1,427 each
   * - 5
     - core_clk
     - 1,423
   * - 6
     - hclk
     - 96
   * - 7
     - rx_fclk, then lb_fclk through a lockup latch
     - 200 + 200

The longest chain takes 1,427 shift cycles, 71.35 us at 20 MHz. In the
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

The following were not measured on run 56:

- the hand-off GDS, which no figure here reads
- whether any path runs from an input to an SRAM pin or from an SRAM to an
  output, which would bring the SRAMs' typical-only view into the models
- the capture cycle of scan, as before

Two figures were read outside the own checks, from the timer on run 56's
routed layout: the order of the earliest core_clk clock pins, and the
insertion and skew of ``make clock-tree`` with sign-off's parasitics in place
of the hand-off extraction (see `Clocks`_).

The SRAMs have a typical view only, so their power and every path through them
are estimates. So are sign-off's power and IR drop, which take 5 mW for each
macro.
