Power at its causes (release 1.2)
=================================

Release 1.1 (run 25) drew 18.962 mW of standard-cell power at full load and 2.296 mW idle at
ss_100C_1v60, and 63.61 mW over the whole workload at tt, of which 30.0 mW is the SRAM macros'
stated 5 mW each and 11.7 mW their Liberty clock power. The power breakdown named four causes: the
macros took every core_clk edge whatever their accesses, the correlator's 1,280 accumulator
registers clocked in every live sample, the trunk's pads and leaves cost 1.30 mW over release 1.0's
tree, and the free clock kept the register file and the epoch timer clocking in idle epochs. Release
1.2 changes the RTL at the first, second and fourth cause and the balancing of the trunk at the
third. Run 35 is the release layout.

What changed
------------

- SRAM clocks by access. Each SRAM wrapper clocks its macro through a gate of its own, whose enable
  is the registered chip select or the register that passes one deselecting edge after each access
  (review row RR1). The wrappers check in simulation that every selected edge reaches the macro and
  no other edge does, apart from the deselecting one, and ``make sram-edges`` counts the edges.
- The correlator's accumulators. Each 20-bit sum is 8 low bits on the slot clock and 12 upper bits
  behind a gate of their own for I and for Q, which opens only in a cycle in which the upper bits
  change. ``make formal`` proves the tap equal to release 1.1's tap by induction
  (``tests/formal/corr_tap``).
- The idle clock. The register file clocks its 938 registers through three gates that open on a
  bus access, a core event or a reset, and the epoch timer clocks its upper count bits and event
  registers through two gates. Six epoch-timer registers stay on the free clock.
- lb_adc_en's register, with the buffers between it and the pin, is moved beside the west-edge
  pin after global placement (``flow/place_launch.tcl``).
- The trunk hangs the tap upper gates on their slot gate's buffer in place of a leaf (review row
  RR2), and keeps release 1.1's pads (see `The trunk's cells`_).

Results
-------

Run 38 against run 25, each by sign-off or by the named own check on the routed layout. Figures
resting on the SRAMs' typical-only view are estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - aim or limit
     - run 25 (1.1)
     - run 38 (1.2)
   * - standard cells at full load, ss (``make idle-power``)
     - at most 15.9 mW
     - 18.962 mW
     - 17.400 mW, not met
   * - standard cells in the idle window, ss
     - at most 2.0 mW
     - 2.296 mW
     - 1.671 mW
   * - idle over full load, ss (tt beside)
     - at most 15%
     - 12.1% (10.7%)
     - 9.6% (8.0%)
   * - SRAM macros at full load, ss (estimate)
     - reported by macro
     - 12.271 mW
     - 0.232 mW (`SRAM macros`_)
   * - whole workload, tt (sign-off, SRAMs by estimate)
     - at most 55.0 mW
     - 63.61 mW
     - 50.10 mW
   * - setup slack, ss, sign-off
     - at least +0.30 ns
     - +1.150 ns
     - +0.977 ns
   * - hold slack, every corner, sign-off
     - at least 0
     - +0.119 ns
     - +0.124 ns
   * - core_clk insertion, ss, 5% late derate
     - at most 3.0 ns (limit 3.5 ns)
     - 2.953 ns
     - 3.097 ns, not met
   * - core_clk skew, ss
     - at most 0.4 ns (limit 0.6 ns)
     - 0.278 ns
     - 0.311 ns
   * - per-lane spread, every corner
     - at most 0.5 ns
     - 0.219 ns
     - 0.288 ns
   * - flops behind clock gates
     - at least 85%
     - 98.6%
     - 99.0%
   * - SRAM input slew, ss
     - at most 0.15 ns
     - 0.117 ns
     - 0.107 ns
   * - timing models against the routed netlist
     - within 10 ps or 1%
     - 6.3 ps
     - 3.6 ps
   * - IR drop per rail (estimate)
     - at most 1.0% (the block's share)
     - 0.150%
     - 0.127%
   * - die area
     - unchanged (goal at most 2,690,000 um2)
     - 2,657,100 um2
     - 2,671,250 um2, not met
   * - placed cells (ceiling 72,000)
     - about 36,000
     - 37,887
     - 41,303
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - samples in a valid epoch, solution cycles (testbench)
     - at least 8,184, at most 2,000
     - 8,184 and 716
     - 8,184 and 716
   * - mutants caught (sign-off)
     - 85% and 70%
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

The die grew by 0.53% because the floorplan sizes it from the synthesized cell area at 45% free
utilization (the plan's Floorplan section), and the release 1.2 netlist is larger: the register
file's enables became hold multiplexers behind its three gates, and the split tap added its step
logic (34,396 synthesized cells against 31,505). Holding release 1.1's outline would have started
placement above the plan's 45%, so the derivation was kept and the aim is listed as not met.
Placed cells rose for the same reasons and from 509 clock pads.

Power by group
--------------

Standard-cell and SRAM power by group, in mW, from ``make power-breakdown`` on run 25 (release
1.1) and run 38 (release 1.2), in the idle-power check's full-load and idle windows of release 1.1.
The SRAM figures come from their typical view alone and are estimates:

==========================  =======  =======  =======  =======
group, ss_100C_1v60         full 25  full 38  idle 25  idle 38
==========================  =======  =======  =======  =======
clock network                 9.140    7.953    1.652    1.095
sequential                    6.864    5.221    0.454    0.377
combinational                 2.959    4.228    0.190    0.200
standard cells               18.963   17.401    2.296    1.671
SRAM macros (estimate)       12.271    0.232    0.172    0.097
==========================  =======  =======  =======  =======

==========================  =======  =======  =======  =======
group, tt_025C_1v80         full 25  full 38  idle 25  idle 38
==========================  =======  =======  =======  =======
clock network                11.226    9.840    1.996    1.337
sequential                    8.643    6.494    0.409    0.304
combinational                 3.568    5.013    0.099    0.102
standard cells               23.437   21.347    2.504    1.743
SRAM macros (estimate)       12.271    0.232    0.172    0.097
==========================  =======  =======  =======  =======

The macros' power now follows their accesses, so the 12.04 mW that they lose at full load is a
change of the estimate, not of the standard cells. The sequential group fell by 1.64 mW at ss, the
registers of the correlator's upper bits and of the register file no longer clocking in every cycle.
The combinational group rose by 1.27 mW, most of it the split tap's step and restart logic, whose
inputs switch with every carry and every sign of the term (below).

Power by unit and lever
-----------------------

By unit, in mW. Cells with no unit in their name are given the unit that most of their loads
belong to, so the table is an estimate by connectivity, and the clock tree row holds the trunk's
and the leaves' buffers of every unit:

==========================  =======  =======  =======  =======
unit, ss_100C_1v60          full 25  full 38  idle 25  idle 38
==========================  =======  =======  =======  =======
clock tree                    7.454    6.274    1.324    0.994
u_corr                        5.742    5.718    0.133    0.143
u_front                       2.013    1.960    0.023    0.023
u_rx_buf                      0.825    0.860    0.013    0.013
u_kalman                      0.713    0.713    0.076    0.076
u_hist                        0.600    0.620    0.019    0.020
u_disc                        0.441    0.442    0.031    0.031
u_regs                        0.256    0.034    0.256    0.024
u_epoch                       0.136    0.056    0.136    0.056
u_bridge                      0.065    0.065    0.062    0.062
top level                     0.543    0.478    0.106    0.106
other units                   0.176    0.181    0.117    0.122
SRAM macros (estimate)       12.271    0.232    0.172    0.097
==========================  =======  =======  =======  =======

==========================  =======  =======  =======  =======
unit, tt_025C_1v80          full 25  full 38  idle 25  idle 38
==========================  =======  =======  =======  =======
clock tree                    9.109    7.729    1.593    1.223
u_corr                        7.302    7.061    0.096    0.096
u_front                       2.492    2.406    0.003    0.003
u_rx_buf                      1.041    1.080    0.010    0.011
u_kalman                      0.828    0.828    0.021    0.021
u_hist                        0.756    0.781    0.006    0.006
u_disc                        0.529    0.530    0.003    0.003
u_regs                        0.305    0.021    0.305    0.007
u_epoch                       0.165    0.065    0.165    0.065
u_bridge                      0.076    0.075    0.071    0.071
top level                     0.618    0.553    0.089    0.094
other units                   0.214    0.216    0.141    0.143
SRAM macros (estimate)       12.271    0.232    0.172    0.097
==========================  =======  =======  =======  =======

By cell type in the clock network at ss and full load:

================================  =====  =======  =====  =======
clock cell, full load, ss         n 25    mW 25   n 38    mW 38
================================  =====  =======  =====  =======
clkbuf_8                            411    4.278    416    2.838
clkbuf_16                            81    2.382     87    2.474
sdlclkp_4                           736    1.686    675    1.679
clkbuf_2                            306    0.617    509    0.709
clkbuf_4                             26    0.177     27    0.253
diode_2                              42    0.000     39    0.000
total                              1602    9.140   1753    7.953
================================  =====  =======  =====  =======

Each lever's share at ss_100C_1v60, read from these rows:

.. list-table::
   :header-rows: 1

   * - lever
     - full load (mW)
     - idle (mW)
     - rows
   * - 1, SRAM clocks by access
     - -12.04 of macro power (estimate), +0.02 of standard cells
     - -0.08 of macro power
     - SRAM macros, u_hist
   * - 2, the correlator's accumulators
     - -0.02 in the unit, and part of the clock tree's -1.18
     - +0.01
     - u_corr, clock tree
   * - 3, the trunk's cells
     - none: the release keeps release 1.1's pads (`The trunk's cells`_)
     - none
     - clock cells
   * - 4, the idle clock
     - -0.30 in the units, and part of the clock tree's -1.18
     - -0.31 in the units and -0.33 of the clock tree
     - u_regs, u_epoch, clock tree

The correlator's split took 768 registers off the sample clock, and its registers' clock-pin power
fell as the plan predicted, but the unit row hardly moved: its internal power fell by 0.94 mW and
its switching rose by 0.91 mW. The upper bits' next value is chosen between an increment and a
decrement by the low carry, and a restart value follows the term's sign, so those multiplexers and
the upper registers' D inputs switch in most samples although the registers seldom clock. The
plan's prediction (1.57 mW) counted clock pins only. A deferred carry, held in a register and added
in the cycle after, would keep those inputs still; it was not tried in this release.

The clock tree row fell by 1.18 mW at full load. Its clkbuf_8 leaves fell from 4.28 to 2.84 mW,
because the slot gates' leaves now drive 512 low registers and 64 upper gates in place of 1,280
registers, and the register file's leaves sit behind gates that open a few times an epoch. The
breakdown does not separate the two.

SRAM macros
-----------

Each macro's power at ss and full load (estimate, typical view only), with its clock edges over
the workload's RTL run from ``make sram-edges`` (27 epoch starts; edges are selected edges plus one
deselecting edge after each access, review row RR1). In release 1.1 every macro took every
ranging_clk edge, about 7,581 an epoch, and drew 2.045 mW at ss in the load window:

.. list-table::
   :header-rows: 1

   * - macro
     - edges in the workload
     - selected
     - deselecting
     - edges per epoch
     - power, full load (mW)
   * - u_hist_rx0
     - 1,670
     - 1,184
     - 486
     - 61.9
     - 0.099
   * - u_hist_rx1
     - 1,086
     - 768
     - 318
     - 40.2
     - 0.078
   * - u_hist_lb0
     - 313
     - 192
     - 121
     - 11.6
     - 0.018
   * - u_hist_lb1
     - 22
     - 0
     - 22
     - 0.8
     - 0.018
   * - u_tab_tx
     - 32
     - 6
     - 26
     - 1.2
     - 0.010
   * - u_tab_rx
     - 32
     - 6
     - 26
     - 1.2
     - 0.010

The full-load window of the idle-power check holds partner-history writes and reads only, so the
loopback history and the tables show their leakage there. About 22 of each macro's deselecting edges
are the reset's. The macro clock's timing is derived in the plan's History controller section; run
38 keeps 3.546 ns of setup on the half-cycle read at ss and 0.224 ns of hold at the macro inputs at
ff.

The trunk's cells
-----------------

The aim was to spend the trunk's skew margin (0.278 ns against 0.4 ns in run 25) on fewer and
smaller clock cells, and to keep insertion at 3.0 ns. Seven trial layouts on release 1.1's RTL and
twelve on this release's RTL tried other balancing schemes. Each row is a routed layout judged by the
clock-tree check and the idle-power check at ss_100C_1v60. The trials on release 1.1's RTL share
one placement (lb_adc_en's register already moved), on which release 1.1's own pads gave 3.080 ns
where run 25 had given 2.953 ns. Runs 26 to 29 predate the deselecting edge of review row RR1.

.. list-table::
   :header-rows: 1

   * - layout
     - balancing
     - insertion (ns)
     - skew (ns)
     - full load (mW)
     - idle (mW)
   * - trial, 1.1 RTL
     - release 1.1's pads
     - 3.080
     - 0.273
     - 19.426
     - 2.372
   * - trial, 1.1 RTL
     - taps, drivers and the free clock's riser and spines sized by their loads when built
     - 3.332
     - 0.313
     - not run
     - not run
   * - trial, 1.1 RTL
     - one delay cell a leaf; trunk cells sized down on the placement's estimate
     - 3.107
     - 0.339
     - 18.231
     - 2.154
   * - trial, 1.1 RTL
     - the same within 0.15 ns of the target, sized back up on the global routes
     - 3.095
     - 0.299
     - 18.664
     - 2.238
   * - trial, 1.1 RTL
     - the same, with the target held at 2.85 ns on the global routes
     - 3.166
     - 0.608
     - 19.353
     - 2.254
   * - trial, 1.1 RTL
     - pads taken off and put back on the global routes, trunk cells sized there
     - 3.240
     - 0.504
     - 18.402
     - 2.143
   * - trial, 1.1 RTL
     - the same, risers and spines kept at full size
     - 3.195
     - 0.389
     - 18.587
     - 2.174
   * - run 26
     - one delay cell a leaf, delay buffers and inferred gates sized down on the global routes,
       eight ranging spine segments
     - 3.059
     - 0.438
     - 16.902
     - 1.578
   * - run 27
     - run 26 with the target held at 2.97 ns and taps of at most 6 loads
     - 3.120
     - 0.578
     - 17.239
     - 1.582
   * - run 28
     - run 26 with each large gate's leaves on drivers of 8 leaves each
     - 3.170
     - 0.456
     - 17.200
     - 1.581
   * - run 29
     - run 26 with the tap upper gates on a second driver and the target at the 85th percentile
     - 3.152
     - 0.454
     - 17.286
     - 1.589
   * - run 30
     - run 26, no gate sized into an earlier arrival
     - 3.281
     - 0.606
     - 16.978
     - 1.644
   * - run 31
     - run 30 with leaves of up to 8 sinks sized down as well
     - 3.289
     - 0.622
     - 16.811
     - 1.625
   * - run 32
     - one delay cell a leaf, taken off and put back on the global routes, no sizing
     - 3.131
     - 0.396
     - 17.259
     - 1.634
   * - run 33
     - release 1.1's pads, tap upper gates on their slot gate's buffer
     - 3.097
     - 0.283
     - 17.399
     - 1.707
   * - run 34
     - run 33 with a second buffer for the tap upper gates
     - 3.117
     - 0.387
     - 17.721
     - 1.708
   * - run 35
     - run 33 (placement repeated)
     - 3.097
     - 0.283
     - 17.399
     - 1.707
   * - run 36
     - run 35 with the clock delay buffers barred from timing repair
     - 3.085
     - 0.288
     - 17.336
     - 1.638
   * - run 37
     - run 34 with the pads' target at the 80th percentile
     - 3.240
     - 0.501
     - 17.622
     - 1.692
   * - run 38 (release)
     - run 36 with one delay cell in front of every ADC capture flop
     - 3.097
     - 0.311
     - 17.400
     - 1.671

Sizing the trunk down saved 0.3 to 0.5 mW at full load wherever it was tried, but it was judged on an
estimate, and the estimate was wrong where it mattered. The placement's estimate put the late end
up to 0.3 ns early, so pads chosen on it overshot on the global routes. On the global routes, taps
that the estimate judged early came out up to 0.4 ns later after extraction (run 30: free tap 5_1
took 0.70 ns, and the sdlclkp_1 gates sized down behind it set the insertion at 3.281 ns), and a
sdlclkp_1 with one or two registers is faster than sdlclkp_4, so sizing a gate down could make its
registers the earliest of the block. A smaller tap or spine on a long wire came out up to 0.2 ns
later than estimated. Balancing on the extracted routes, as an ECO after detailed routing, would
avoid the estimate, and was not tried.

The release keeps release 1.1's pads (runs 33 to 38), which kept the skew within the aim (0.311 ns
on run 38). Its latest registers are the tap upper-bit registers behind their gates on the slot
gate's buffer (3.097 ns), the one structure that this release adds to the trunk. Insertion is
0.097 ns over the 3.0 ns aim and within the specification's 3.5 ns limit, and it stays open
(``signoff/pending``). The aim on the trunk's cells was not met either: run 38 has 1,753 cells in
the clock network against 1,602 in run 25, and 509 clkbuf_2 pads against 306, because the register
file's, the epoch timer's and the correlator's new gates give the trunk more early leaves to pad.

Not met, and not checked
------------------------

- The full-load aim (15.9 mW) and the insertion aim (3.0 ns) are not met and stand in
  ``signoff/pending`` as the project's own rows; the die area aim is not met (`Results`_).
- The split tap's switching, which took back most of its saving, was found after the layout from
  the unit table. A deferred carry that keeps the upper bits' inputs still was not tried.
- Balancing the trunk on the extracted routes, as an ECO after detailed routing, was not tried.
- Each lever's share is read from unit rows of one layout against another, and the two layouts
  differ in placement, so the shares are estimates. The clock tree row is not split between the
  correlator and the register file.
- At tt the power breakdown's totals differ from the idle-power check's by up to 0.05 mW
  (1.743 against 1.697 mW idle), from separate extractions; the tables are as the breakdown gave
  them, and the targets are the check's figures.
- The macros' power comes from their Liberty view alone. Whether a macro draws current while its
  clock is stopped low with its select latched is settled by the deselecting edge (review row RR1)
  from the kit's transistor netlist, not by a simulation of it.
- No test asserts core reset at each phase of core_clk with the epoch timer's gates or the
  ranging gate closed (review rows PR1 and RR4).
- Glitch power is not counted, since the dumps come from runs without cell delays.
