Integration notes
=================

``twtt`` reaches the chip top as a hard macro. You place it, connect its two
supplies and its 163 signal pins, time the chip with its models and run its scan
chains. Every figure here was measured on the layout of release 2.2 (run 52)
unless it names another run or says that it was not remeasured. ``make views``
writes the hand-off files into ``build/twtt/handoff``, and the abstract and the
six models are also committed in ``views/``:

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
from run 52's routed database and are the same files as those in
``build/twtt/handoff``. The same run wrote run 52's GDS, with 355 pin shapes
copied to the drawing datatype. No figure here comes from the GDS.

Outline and pins
----------------

The die is 2,025.20 by 1,350.52 um (2,735,073 um2, aspect 1.500), with its
origin at the lower left corner (``FOREIGN twtt 0 0``). The core lies at least
15 um inside the die edges. That margin holds no rows, and the pins sit on the
die edge. The positions below are pin centres in run 52's abstract, and run
52's final DEF gives the same shapes for all 163 signal pins and both supply
nets. The west and east pins are met3 shapes of 0.8 by 0.3 um, and the north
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
     - y = 734.74 (rx_rst_n) to 854.42 (rx_ovr), rx_fclk at 794.58
   * - modulator and PPS
     - east, met3
     - pps_in, mod_epoch, mod_chip
     - 85.68 um, then 73.44 um
     - y = 730.66 (pps_in) to 889.78 (mod_chip), mod_epoch at 816.34
   * - AHB-Lite and irq, 93 pins
     - north, met2
     - as the pin placer chose, not by bus: 39 pins from haddr[0] to
       hrdata[11], then after a gap of 11.04 um 54 pins from hrdata[1] to
       hwdata[26], broken by seven gaps of 1.84 to 17.48 um (the largest
       before hwdata[20])
     - 0.92 um
     - x = 1,412.43 (haddr[0]) to 1,539.39 (hwdata[26]), hclk at 1,446.47,
       irq at 1,445.55, hresetn at 1,434.51
   * - core clock, core reset and scan, 20 pins
     - south, met2
     - scan_out[7], scan_in[7], then after a gap of 23.00 um scan_en,
       core_clk, scan_mode, scan_out[2], scan_in[0], scan_in[2],
       scan_out[1], scan_in[6], scan_out[5], scan_out[0], scan_out[6],
       scan_in[1], scan_out[3], scan_in[4], scan_out[4], scan_in[5],
       core_rst_n, scan_in[3]
     - 0.92 um
     - x = 698.51 (scan_out[7]) to 738.07 (scan_in[3]), core_clk at 723.35,
       core_rst_n at 737.15

Each ADC lane group is centred on its forwarded clock pin, as the
specification asks. Read the exact position of any AHB pin from the abstract.

The abstract blocks li1 and met1 to met5 over the whole die, so your router
must not cross the block on any layer. Reach every signal pin from outside the
die, on its own layer, and the supply pins at the die edge (see `Supplies and
power`_).

Release 2.2 against release 2.1
-------------------------------

Release 2.2 is an all-layer revision of release 2.1. Its RTL mends three
faults at the ports, and it was synthesized, placed and routed again from the
start. The wider filter datapath grew the standard-cell area by about 5.5%,
so the floorplan script sized a larger die at the same 45% starting
utilization, and the pins were placed again on the new edges. For you the
following changed:

.. list-table::
   :header-rows: 1

   * - view
     - release 2.1 (run 51)
     - release 2.2 (run 52)
   * - outline
     - 2,004.50 by 1,336.92 um
     - 2,025.20 by 1,350.52 um, 20.70 um wider and 13.60 um taller
   * - west pins (ADC ports, lb_adc_en)
     - 47 pins from y = 498.10 to 843.54 um
     - the loopback port and lb_adc_en unchanged, the receive port's 23
       pins 10.88 um higher, in the same order
   * - east pins
     - mod_epoch, pps_in, mod_chip at y = 887.06 to 923.78 um
     - pps_in, mod_epoch, mod_chip at y = 730.66 to 889.78 um, on the new
       edge
   * - north pins
     - 93 pins from x = 1,401.39 um
     - the same 93 pins in another order from x = 1,412.43 um, on the new
       edge
   * - south pins
     - 20 pins from x = 698.51 to 738.07 um
     - the same 20 positions in another order. scan_en, scan_in[2] and
       scan_out[4] kept their positions.
   * - supply pins
     - 94 VDD and 96 VSS on met5, east column at x = 2,002.90 to 2,004.50 um
     - 96 VDD and 96 VSS, a new VDD pair at y = 1,329.28 um and the others
       at the same heights, east column at x = 2,023.60 to 2,025.20 um
   * - blockages of the abstract
     - li1 and met1 to met5 over the whole die
     - the same, over the new outline
   * - models
     - six, with 174 pins
     - six, with the same pins and new values. The func models' arcs from
       core_rst_n to scan_out[2] and scan_out[4] are replaced by arcs to
       scan_out[1], scan_out[5] and scan_out[7], and lb_rst_n gains one to
       scan_out[7] (see `Timing models`_)
   * - scan chains 0 to 5 (core_clk)
     - 1,393 flops each
     - 1,448 flops each in chains 0 to 4, 1,444 in chain 5
   * - code slew written just before ranging stops
     - lost, or held the restarted replica for part of its length
     - runs whole at the restart
   * - filter covariance
     - can become negative when ``KF_P0`` is large against ``KF_R_*``
     - stays positive semidefinite for every ``KF_P0``, ``KF_Q_*`` and
       ``KF_R_*`` of 0 or more. It is kept with 8 further fraction bits, and
       ``KF_P_*`` reads are rounded down from them.
   * - first filter run after a load
     - adds one epoch of process noise, whatever the idle epochs in between
     - counts the idle epochs since the loading run

Software sees the three changes of function in the code slews and in the
filter's registers, as the interface document gives them (section Register
map). The block's constraints are unchanged, and so are the budgets, the
clocks, the supply pair, the grid's pitches and the scan protocol. The
hand-off SDC files, which name the netlist's pins, were written again from
them.

The die of 2,735,073 um2 is over the outline goal of 2,690,000 um2 that the
frozen RTL set. Sign-off fails on that goal alone, so release 2.2 is not
signed off, and the project lists the goal as open. The figures that you need
at the chip top compare as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 51)
     - release 2.2 (run 52)
   * - die
     - 2,679,856 um2
     - 2,735,073 um2
   * - pin shift from release 2.1
     -
     - west 0 or +10.88 um in y, east +20.70 um in x and -34.00 to
       -157.76 um in y, north +13.60 um in y and -86.48 to +110.40 um in x,
       south -8.28 to +10.12 um in x
   * - worst setup and hold slack (sign-off)
     - +1.140 ns, +0.083 ns
     - +1.049 ns, +0.117 ns
   * - core_clk insertion and skew at ss (``make clock-tree``)
     - 3.192 ns, 0.300 ns
     - 3.220 ns, 0.262 ns
   * - cells at full load and with ranging idle, ss
     - 16.147 mW, 1.552 mW (9.6%)
     - 17.556 mW, 1.654 mW (9.4%)
   * - block over the workload at tt (sign-off)
     - 48.69 mW
     - 50.30 mW
   * - static IR drop, VDD and VSS
     - 2.03 mV, 1.95 mV
     - 2.23 mV, 2.17 mV
   * - worst model arc error at ss, tt and ff
     - 3.6 ps, 3.2 ps, 2.1 ps
     - 6.5 ps, 2.0 ps, 1.7 ps

None of release 2.1's views fits release 2.2. Take the new abstract, GDS,
netlist, SPEF and models together, place the block again and route its pins
again.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, at the core voltage of the
corner. Inside, the cells' VPWR and VPB and the SRAMs' vccd1 join VDD, and
VGND, VNB and vssd1 join VSS. The block's grid is met1 rails, met4 straps
(1.6 um wide, 27.14 um pitch) and met5 straps, which also pass over the
macros and join their met4 supply stripes.

Every met5 strap runs horizontally across the whole die, from x = 0 to
2,025.20 um, and ends in a supply pin at each die edge. The pins are met5
squares of 1.6 by 1.6 um, at x = 0 to 1.6 um on the west edge and at
x = 2,023.60 to 2,025.20 um on the east edge. They are the block's only supply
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
     - 50.88 and 1,329.28 um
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

Sign-off's static IR-drop analysis of run 52, with ideal supplies at every pin
on both edges, gives a worst drop inside the block of 2.23 mV (0.12%) on VDD
and 2.17 mV (0.12%) on VSS, well within the block's 18 mV. Both lie at about
x = 1,016 um, y = 676 um, the VSS drop at the ranging clock's spine buffer
``clk_ranging_spine_2`` and the VDD drop at a cell beside it. Sign-off puts
the block's power at 50.30 mW at tt over the whole workload, 30.12 mW of it in
the macros. The same analysis gives the current in the met5 strap at each pin.
Of the 27.9 mA, 15.0 mA enters VDD through the west pins and 12.9 mA through
the east pins, and 15.5 mA and 12.5 mA leave VSS through them. No pin carries
more than 1.43 mA on VDD or 1.70 mA on VSS.

Power. The block's own check (``make idle-power``) compares two windows of the
testbench workload of the same length, one at full load with partner ranging
on and one with ranging idle, on the routed netlist of run 52. lb_fclk was
stopped in both, as outside calibration epochs.

.. list-table::
   :header-rows: 1

   * - figure (run 52)
     - ss_100C_1v60
     - tt_025C_1v80
   * - cells at full load (clock tree)
     - 17.556 mW (9.331 mW)
     - 21.503 mW (11.406 mW)
   * - cells with ranging idle (clock tree)
     - 1.654 mW (1.023 mW)
     - 1.641 mW (1.204 mW)
   * - idle over full load
     - 9.4%
     - 7.6%
   * - six SRAMs at full load, idle
     - 0.232 mW, 0.097 mW
     - 0.232 mW, 0.097 mW

The SRAMs have a typical view only, so their figures are the same at both
corners and are estimates. Each macro is clocked only for its accesses, so
the view's figures are small. For the chip's supply budget at full load, allow
51.5 mW at tt: the cells' 21.503 mW and 5 mW for each of the six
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
transition at the pin and without derate. These are the figures of run 52's
models' clock tree arcs (`Timing models`_), which rest on the hand-off SPEF.

.. list-table::
   :header-rows: 1

   * - clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - core_clk
     - 2.222 to 3.027
     - 1.197 to 1.661
     - 0.790 to 1.111
   * - rx_fclk
     - 1.321 to 1.335
     - 0.729 to 0.750
     - 0.490 to 0.509
   * - lb_fclk
     - 1.283 to 1.322
     - 0.708 to 0.743
     - 0.477 to 0.500
   * - hclk
     - 0.693 to 0.736
     - 0.392 to 0.409
     - 0.263 to 0.282

On run 46 the earliest core_clk figures were those of the six SRAMs' clock
pins, whose gates stay beside the macros with unpadded leaves (see the plan,
section Clock gating), and the earliest core_clk flop came about 0.58 ns later
at ss. Which pin is earliest was not remeasured on run 52.

The late core_clk figure at ss is the one that the specification limits to
3.5 ns. The block's check ``make clock-tree`` drives core_clk from a buf_4, as
the block's constraints do, and applies the block's 5% late derate. On run 52
it gives 3.220 ns with a skew of 0.262 ns across the 8,684 core_clk flops,
within the limits of 3.5 and 0.6 ns. The block aims at 3.0 and 0.4 ns to
leave room for the chip top, and run 52 misses the first of them.

Sign-off extracts the same layout with a resistance set for each via layer,
which the hand-off extraction leaves out. Read with the ss parasitics of
sign-off's run on run 52, the same check gives 3.226 ns and a skew of
0.267 ns, 6 ps later than with the hand-off extraction. Your core_clk tree
must allow for 3.226 ns when it balances the block against its other sinks,
which covers both extractions. Sign-off's clock check on run 52 puts the mean
core_clk arrival at the 16 core_clk port registers at 2.955 ns at ss, with
every one of them within 0.071 ns of it.

The ADC clocks are not balanced at the top. Their lanes are timed against the
forwarded clock at the block's pin, so route each lane group and its clock pin
with matched delays. The capture is hold-bound, since data changes 1.0 ns
after the forwarded edge. Inside the block the spread across the 21 lanes of a
port is 0.105 ns at worst, on the loopback port for rising and for falling
data at ss (``make lane-spread`` on run 52, against 0.5 ns). The receive port
spreads 0.101 ns at worst.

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
pin drives a buf_4 placed just inside the core beside the pin. On run 52
these are 57 inputs: haddr[2] to [8] and [10] to [15], hsel, hwrite,
hwdata[0] to [31], pps_in, scan_in[0] to [7] and scan_mode. hresetn,
core_rst_n and scan_en have none. Each of the 42 ADC data lanes passes a
delay cell (dlygate4sd3_1) in front of its capture flop.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift (20 MHz)
     - worst slack, func, run 52 (setup at ss, hold at ff)
   * - rx_i, rx_q, rx_ovr
     - rx_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.316, +0.799 ns
   * - lb_i, lb_q, lb_ovr
     - lb_fclk
     - input 1.0 to 6.1 ns, at the pin
     - input 1.0 to 6.1 ns
     - +5.307, +0.803 ns
   * - mod_epoch, mod_chip, lb_adc_en
     - core_clk
     - output 0.0 to 5.5 ns
     - output 0.0 to 5.5 ns
     - +4.637 (lb_adc_en), +0.371 ns (mod_epoch), and +1.093 ns on the
       reset bound (mod_chip)
   * - pps_in
     - core_clk
     - input 0.0 to 4.9 ns
     - input 0.0 to 4.9 ns
     - +4.918, +0.237 ns
   * - hsel, haddr, htrans, hwrite, hsize, hready, hwdata, hresetn
     - hclk
     - input 0.0 to 9.0 ns
     - input 0.0 to 9.0 ns
     - +7.665, +0.135 ns
   * - hrdata, hreadyout, hresp, irq
     - hclk
     - output 0.0 to 9.0 ns
     - output 0.0 to 9.0 ns
     - +8.518, +0.264 ns
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 0.0 to 2.4 ns
     - 0.0 to 10.0 ns
     - +5.603 (in), +6.028 ns (out) for all scan pins, hold +0.371 and
       +0.460 ns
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

The slacks are those of ``make worst-paths`` on run 52, which times the
routed layout with the open extractor's parasitics, and the hand-off SDC files
hold the budgets of the table. The setup slacks of the three core_clk outputs
are those of their own registers. The reset bound is tighter, and its worst
path runs from core_rst_n through the asynchronous core reset tree and the
clear arc of mod_chip's register. The scan outputs' register paths are given
in the table. Their worst path in the functional mode runs under the 12 ns
crossing bound, from the core's clocked reset register through the clears of
the loopback request and of the loopback write side's reset synchronizer to
scan_out[7] (+4.304 ns). In the shift mode every setup slack at the ports
with a budget is above +35 ns, and hold is as in the functional mode except
for the ADC lanes (+1.283 ns). The smallest margins are the hold of the AHB
inputs (+0.135 ns) and of pps_in (+0.237 ns).

Sign-off on run 52, with its own extraction, gives a worst setup slack of
+1.049 ns (func, ss, from u_corr.g_group[0].u_group.group_first to the enable
of the tap clock gate u_corr.g_group[0].u_group.g_tap[7].u_tap.u_gate_high_q)
and a worst hold slack of +0.117 ns (ff, from u_kalman.u_ring.tags[12][10] to
u_kalman.u_ring.tags[13][10]), both inside the block, and a worst register
clock pin slew of 133 ps at tt, against 150 ps. Its slack, electrical,
constrained, sdc, exceptions and 24 further checks passed. The goals check
failed on the die area alone (2,735,073 against 2,690,000 um2), so the run
ends SIGNOFF FAIL and release 2.2 is not signed off.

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
leave it under the crossings' 12 ns bound (+6.598 ns at ss on run 52). The
rise of ``hold`` is still timed, as recovery at the clears (+4.668 ns at ss).
With the exceptions in place the block's worst setup paths are ordinary
register paths (see `Timing at the boundary`_). Keep both exceptions when you
edit the SDC. ``twtt.shift.sdc`` leaves the clear arcs
off, because every reset pin is held high while shifting.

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

The func models are written with the clear arcs on. On run 52 their
clock-to-output arcs of mod_epoch, mod_chip and lb_adc_en are those of the
pins' own registers: ``make boundary-model``, whose netlist side leaves the
clear arcs off, finds the latest within 2.5 ps and the earliest within 1.4 ps
at ss. The falls that the block's SDC drops (see `Timing the block alone`_)
therefore do not reach them. The reset tree reaches these pins only from
core_rst_n. The func models also carry arcs from core_rst_n to scan_out[1] and
scan_out[5], because chains 1 and 5 end on registers that the core reset
clears, and from core_rst_n and lb_rst_n to scan_out[7], because chain 7 ends
on the loopback write side's reset synchronizer, which lb_rst_n clears and
the core reset clears through the loopback request. The block gives those
arcs no bound.

Derate the twtt instance at the top with the chip's 5% early and late derate,
like any other cell. The models' setup and hold arcs already include the
block's derates, but their clock-to-output arcs do not, and a timer derates a
model's delay arcs but not its check arcs. The chip's derate on the instance
therefore reproduces the block's own timing.

Each clock pin carries min_clock_tree_path and max_clock_tree_path arcs,
without derate, for the earliest and latest clock pin of the domain with the
SRAMs and the lockup latch included. The insertion table in `Clocks`_ reads
them at a 0.1 ns transition. Like the hand-off SPEF they rest on, their
core_clk arcs are about 6 ps shorter at ss than sign-off's parasitics give
(see `Clocks`_).

The check ``make boundary-model`` times each port group at every corner and
mode through the model and through the routed netlist with its SPEF, with a
buf_4 driving every input, 10 fF on every output and the derates on both
sides, against a tolerance of 10 ps or 1% of the arc, whichever is larger. The
run record Hand-off views and the boundary check gives the method. In the own
checks of run 52 it read run 52's models, netlist and SPEF and passed, with all
156 group figures within tolerance. The models agree with the netlist within
6.5 ps at ss (scan_out[2], against a tolerance of 65 ps), 2.0 ps at tt and
1.7 ps at ff in both modes, and lb_adc_en's clock-to-output maximum within
2.5 ps at ss.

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
mod_chip are among them. On run 52 at ss the pins fall at most 5.407 ns after
core_rst_n (lb_adc_en 5.340, mod_epoch 5.373 and mod_chip 5.407 ns by ``make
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
release 2.2 RTL (24 resets).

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
lengths come from the placement log of run 52. ``make scan-shift`` shifted a
marker through every chain of run 52's routed netlist at 20 MHz (SCAN PASS).

.. list-table::
   :header-rows: 1

   * - chain (scan_in, scan_out)
     - clock
     - flops
   * - 0 to 4
     - core_clk
     - 1,448 each
   * - 5
     - core_clk
     - 1,444
   * - 6
     - hclk
     - 96
   * - 7
     - rx_fclk, then lb_fclk through a lockup latch
     - 200 + 200

The longest chain takes 1,448 shift cycles, 72.40 us at 20 MHz. In the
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

The following were not measured on run 52:

- which core_clk clock pin is the earliest (see `Clocks`_)
- the hand-off GDS, which no figure here reads
- the mean clock arrival over all of a clock's registers, which the budgets
  count from. Sign-off gives the mean over the port registers only (see
  `Clocks`_)
- whether any path runs from an input to an SRAM pin or from an SRAM to an
  output, which would bring the SRAMs' typical-only view into the models
- the capture cycle of scan, as before

The SRAMs have a typical view only, so their power and every path through them
are estimates.
