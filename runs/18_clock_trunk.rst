Designed core_clk trunk
=======================

Release 1.0 reached core_clk's latest registers 3.40 ns after the pin (limit 3.5 ns), through seven
to ten levels that the tree builder chose, and the result moved with small changes of placement.
core_clk now has a trunk designed from the floorplan (``flow/clock_trunk.tcl``), with the early
leaves padded (``flow/clock_pads.tcl``), and the tree builder builds only the other three clocks.
The plan's clock tree paragraph gives the six levels. Run 25 is the layout of this release.

Result
------

Project's clock-tree check at ss_100C_1v60 with the 5% late derate on the routed layout:

.. list-table::
   :header-rows: 1

   * - figure
     - aim
     - run 22 (release 1.0)
     - run 25
   * - core_clk insertion
     - at most 3.0 ns
     - 3.397 ns
     - 2.953 ns
   * - core_clk skew
     - at most 0.4 ns
     - 0.351 ns
     - 0.278 ns
   * - setup slack, ss, sign-off
     - at least 0.30 ns
     - +1.412 ns
     - +1.150 ns
   * - hold slack, ff, sign-off
     - at least 0
     - +0.133 ns
     - +0.119 ns

The ten latest registers, with their depth (cells between the pin and the register, pads included)
and the tap that feeds them, from ``make clock-tree`` on run 25::

   arrival  depth  trunk point                   register
     2.952      6  clk_ranging_tap_6_4           u_kalman.x_offset[1]$_DFFE_PP0P_/CLK
     2.952      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[24]$_DFFE_PP_/CLK
     2.952      6  clk_ranging_tap_6_4           u_kalman.x_offset[4]$_DFFE_PP0P_/CLK
     2.952      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[25]$_DFFE_PP_/CLK
     2.952      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[26]$_DFFE_PP_/CLK
     2.953      6  clk_ranging_tap_6_4           u_kalman.x_offset[5]$_DFFE_PP0P_/CLK
     2.953      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[30]$_DFFE_PP_/CLK
     2.953      6  clk_ranging_tap_6_4           u_kalman.x_offset[7]$_DFFE_PP0P_/CLK
     2.953      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[29]$_DFFE_PP_/CLK
     2.953      7  clk_ranging_tap_6_2           u_kalman.u_adder.partial_carry[31]$_DFFE_PP_/CLK

The latest path, by stage (routed, extracted, ss, derated)::

  Fanout     Cap    Slew   Delay    Time   Description
       2    0.01    0.08    0.05    0.05 ^ core_clk (in)
       1    0.01    0.09    0.33    0.38 ^ u_ranging_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       4    0.21    0.33    0.45    0.83 ^ clk_ranging_riser/X (sky130_fd_sc_hd__clkbuf_16)
       8    0.27    0.42    0.65    1.48 ^ clk_ranging_spine_3/X (sky130_fd_sc_hd__clkbuf_16)
       3    0.06    0.12    0.49    1.97 ^ clk_ranging_tap_6_2/X (sky130_fd_sc_hd__clkbuf_16)
       1    0.00    0.06    0.22    2.19 ^ clk_ranging_6_gate_leaf_6_pad_0/X (sky130_fd_sc_hd__clkbuf_2)
       8    0.06    0.18    0.33    2.52 ^ clk_ranging_6_gate_leaf_6/X (sky130_fd_sc_hd__clkbuf_8)
       8    0.02    0.15    0.43    2.95 ^ clockgate$_452/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                    0.15    0.00    2.95 ^ u_kalman.u_adder.partial_carry[31]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)

``doc/trunk.png`` shows the trunk over the floorplan: the two risers from the pin (red), the spine
segments (blue) and each tap's connections to its leaves and delay buffers (green), as straight lines
from each driver to its loads.

How the design was reached
--------------------------

Each row is a routed trial layout judged by the same check, except where noted. Power is the
standard-cell power of the idle-power check at ss, at full load and idle.

.. list-table::
   :header-rows: 1

   * - design
     - insertion (ns)
     - skew (ns)
     - power (mW)
     - finding
   * - tree builder below the ranging gate (run 23, release 1.0's tree)
     - 3.411
     - 0.354
     - 17.64 / 2.26
     - the reference
   * - A: one spine for each clock, four taps, tree builder on each tap
     - 2.28 to 3.70 (placement estimate)
     - 1.42 (estimate)
     - not routed
     - the builder balances each tap's tree alone; tap trees were four levels deep, with latencies
       from 0.33 to 1.79 ns for 6 to 306 sinks
   * - B: own leaves of at most 14 sinks, taps of at most 8 leaves on four spine segments, delay
       buffers before registers without a gate (commit a25af99, reverted)
     - 3.157
     - 0.897
     - 17.83 / 2.18
     - columns hold 6 to 185 gates, so light taps and leaves came 0.2 to 0.6 ns early
   * - B with inverters for the trunk
     - 3.345
     - 0.972
     - not measured
     - the inverters' input capacitance slowed the stage before each
   * - C: B with a stand-in buffer for every eight registers without a gate
     - 3.390
     - 1.070
     - not measured
     - stand-ins of spread registers took 0.79 ns
   * - C with taps of 64 sinks and the tree builder below each
     - 3.159
     - 1.244
     - not measured
     - per-tap trees unbalanced again
   * - B with early leaves padded by the placement's estimate
     - 3.134
     - 0.380
     - 18.27 / 2.25
     - skew met; the riser's load slowed the ranging gate
   * - gate and head moved to the pin, each with a riser
     - 3.066
     - 0.552
     - 18.17 / 2.25
     - 0.15 ns faster, but the estimate at placement misjudged the routed arrivals
   * - padding again on the global routes, late leaves unpadded or sized up (run 24)
     - 2.947
     - 0.304
     - 18.41 / 2.28
     - both aims met; sign-off failed on the capture registers' port skew (0.91 ns against 0.5)
       and on register clock slew at tt (148 pins, up to 322 ps)
   * - other clocks built whole before the trunk, leaves within 300 um, large gates from 16
       registers up
     - 2.946
     - 0.267
     - 18.87 / 2.39
     - port skew met; 36 register clock pins still over 150 ps at tt, behind spread register leaves
   * - register leaves spread over 120 um a size larger, and no setup margin in the flow (run 25)
     - 2.953
     - 0.278
     - 18.96 / 2.30
     - released

Trials of other kinds, all on routed layouts: the tree builder with clock buffers of drive 2 and 4
allowed beside 8 and 16 gave 3.957 ns (17.61 mW); inferred gates of up to 16 registers, against 8,
gave 3.743 ns; leaves of up to 28 sinks gave 2.992 ns but 0.441 ns of skew (18.51 mW).

Cost in power
-------------

At full load at ss the clock network draws 9.14 mW on run 25 against 7.83 mW on run 22 (``make
power-breakdown``; idle 1.65 against 1.62 mW). The trunk has more and smaller clock buffers than the
tree builder's tree: 411 clkbuf_8 leaves and delay buffers and 81 clkbuf_16, against 161 clkbuf_16,
37 clkinv_16 and 64 clkbuf_8, because its leaves drive at most 14 sinks against about 30. The 306
pads (clkbuf_2) draw 0.62 mW. The switching power of the network, the wires and clock pins, rose only
from 4.33 to 4.58 mW; the rest is the buffers' internal power. Fewer, larger leaves lower it but
raise the skew (leaves of 28 sinks: 18.51 mW at full load and 0.441 ns of skew), and single slower
cells in place of the pad chains were not tried.

Not checked
-----------

Design A was judged at placement only. The rows without a run number are trial layouts that were
not signed off. The trunk's result rests on the placement of run 25; the padding is computed again
by each run, and a changed placement gives other pads.
