Release 1.5: gate reset, a functional metal-only ECO of release 1.4
====================================================================

Release 1.5 of ``twtt`` is commit 420dd8f. It is a metal-only ECO of release
1.4 (commit 4a4077f, run 41), made in run 42. No tag marks it. The registers behind the enables of the ranging gate
and of the epoch timer's count and event gates take a gate reset that is
asserted just after the first core_clk edge once core_rst_n falls and released
with the synchronized core reset, so no enable can change inside its latch's
setup and hold window when core reset is asserted (review row GR1). Release
1.4 left this as the open row own-checks:reset-phase:enable-window, with 19
of 1,621 trials of the reset phase check changing an enable in a window.

How it is built
---------------

``rtl/`` and the layout flow stay as release 1.3 froze them. The RTL change
stands as ``eco/gr1_gate_reset.patch``, which make applies after release
1.4's ``eco/rr5_test_enable.patch`` to a copy of ``rtl/``. The plan's Clocks
and resets section gives the gate reset, the registers that take it and why an
o21ai was chosen over a plain multiplexer. ``make final`` extracts commit
28c6b65 and builds release 1.3's layout, runs ``flow/eco_test_enable.tcl`` on
it for release 1.4 (flow variant ``eco``, with its DEF in
``build/twtt/views/test_enable_final.def``), and runs ``flow/eco_gate_reset.tcl``
on release 1.4's final database for release 1.5 (variant ``gate_reset``).

The ECO script finds by timing queries the 29 registers at the start of the
three enables' fan-in whose reset or set pin is on the synchronized core
reset, and the one enable input that reads that reset (``_27126_/A``, the
ranging gate's reset term). Its log lists every pin it moves. It then

- builds the gate reset in spare_22, beside core_srst_n's register, from an
  inv_1 on the core reset tree's first buffer (net5558) and an o21ai_1 whose
  other inputs are core_srst_n's complement (net5359) and scan_mode
  (``_01062_``);
- drives the 24 pins within 400 um from spare_22's buf_8, and the rest through
  spare_23's buf_8 and a trunk of buf_8s at most 600 um apart: spare_26 for the
  filter's six registers, and spare_06, spare_17 and spare_01 on the way to
  lb_adc_en's register beside its west pin;
- clears lb_adc_en at the pin with the core reset by an inv_1 and a nor2_1 of
  spare_01, which now feed the port's output buffer output952;
- moves the reset pins of mod_epoch's and mod_chip's registers to net5558
  (review row GR2);
- removes the metal fill, destroys the wires of the 32 changed nets, reroutes
  them by incremental global and detailed routing with every other net held
  fixed, and lays the fill again. The router reported no violation and the
  antenna check none.

.. list-table:: Spare cells used by release 1.5 (from the ECO's log)
   :header-rows: 1

   * - cluster
     - cell
     - place (um)
     - use
   * - spare_22
     - inv_1, o21ai_1, buf_8
     - 1071.6, 675.9; 1067.2, 675.9; 1076.9, 670.5
     - gate reset; 24 pins (hold, window, strobe, the reset term, the cycle
       count, started, the epoch strobes, the PPS registers) and the trunk
   * - spare_23
     - buf_8
     - 1222.2, 670.5
     - trunk
   * - spare_26
     - buf_8
     - 1646.8, 670.5
     - the filter's phase (4 bits), sweep flag and reject strobe
   * - spare_06, spare_17
     - buf_8
     - 796.3, 510.0; 377.2, 670.5
     - trunk to the west
   * - spare_01
     - buf_8, inv_1, nor2_1
     - 97.1, 510.0; 89.9, 515.4; 88.5, 515.4
     - lb_adc_en's register; the pin gate

No spare flop is used. Two cells now drive nothing and stay in place, because
the ECO moves no cell: rebuffer5906 (inv_1), which fed lb_adc_en's output
buffer, and load_slew6535 (buf_6), which fed lb_adc_en's register's reset
(review row GR3). ``make spares`` counts 21 spares used, 11 of them release
1.4's.

Attempts before run 42
~~~~~~~~~~~~~~~~~~~~~~

Four earlier versions of the script were judged on their layouts and changed.

.. list-table::
   :header-rows: 1

   * - version
     - what failed
     - change
   * - taps at the nearest leaf, one buf_8 for every pin
     - core_rst_n to lb_adc_en 7.690 ns against 6.500 ns in the flow's report,
       because the tap sat five buffers deep; the buf_8 drove 0.496 pF at a
       1.208 ns slew
     - the pin gate's inverter takes net5558; a local buffer and a trunk
   * - router left free
     - sign-off's frozen check counted 172 rerouted nets, 144 beyond the
       changed ones, among them the core_clk and ranging spines
     - every other net held fixed while routing: 28 nets
   * - clkbuf_4 for the local pins
     - 0.980 ns slew at its output, and the release path from
       u_core_rst.stage2 into the ranging gate's enable at +0.423 ns, through
       the leaf tap of the gate reset's inverter
     - buf_8 locally; the inverter takes net5558 (+2.093 ns)
   * - trunk buffer fed by the o21ai beside the local one
     - sign-off's electrical check: o21ai_1 at 76.12 fF against 47.62 fF, and
       2.33 ns slew at both buffers' inputs
     - the local buf_8 feeds the trunk buffer

Runs
----

``signoff run signoff/twtt.toml --record`` on run 42 gave SIGNOFF PASS and
wrote ``runs/signoff.csv``::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: levels, faults, record

The frozen check compared run 42 with release 1.4's DEF: base layers, pins,
pin order and outline unchanged, cells_added, cells_removed, cells_resized and
cells_moved 0, nets_rerouted 33 (the 32 of the ECO's own count and one more).
The equivalence check compared run 42 with the synthesis of the patched RTL
(34,305 cells), the RTL check with the patched RTL. Every own check passed on
run 42 (``make own-checks``), and so did ``make capture-faults
CAPTURE_EXPECT=detected`` (128 of 128) and ``make reset-phase-cases``.

.. list-table:: Figures of releases 1.4 and 1.5 (ss unless named)
   :header-rows: 1

   * - figure
     - limit or bar
     - release 1.4 (run 41)
     - release 1.5 (run 42)
   * - setup slack, func / shift
     - at least +0.30 ns
     - +0.606 / +5.390 ns
     - +0.612 / +2.794 ns
   * - hold slack, every corner
     - at least 0
     - +0.127 ns (ff)
     - +0.126 ns (ff)
   * - core_clk insertion / skew
     - 3.5 ns (aim 3.0) / 0.4 ns
     - 3.090 / 0.358 ns
     - 3.090 / 0.357 ns
   * - full-load / idle standard-cell power
     - 17.406 mW / 2.0 mW and 15%
     - 17.256 / 1.588 mW (9.2%)
     - 17.259 / 1.589 mW (9.2%)
   * - lane spread
     - 0.5 ns
     - 0.301 ns
     - 0.301 ns
   * - power over the workload, tt (SRAMs by estimate)
     - goal 55.0 mW
     - 49.93 mW
     - 49.94 mW
   * - static IR drop
     - 3% (goal 1.0%)
     - 0.122%
     - 0.122%
   * - SRAM input slew / boundary check
     - 0.15 ns / 10 ps
     - 0.103 ns / pass
     - 0.103 ns / pass (156 figures)
   * - gated flops
     - 85%
     - 99.0%
     - 99.0%
   * - core_rst_n to lb_adc_en, mod_epoch, mod_chip
     - 6.5 ns
     - 9.545, 8.417, 8.287 ns
     - 4.375, 5.509, 5.379 ns
   * - enable changes in a latch window (``make reset-phase``)
     - none
     - 49 in 2,843 trials
     - none in 2,398 trials
   * - mutants caught, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - coverage, lines / branches
     - 90%
     - 99.5 / 98.5%
     - 99.5 / 98.5%

The shift setup slack fell because the pin gate adds a path from core_rst_n
to lb_adc_en that scan mode's reset bypass keeps open: 2.794 ns of slack under
the reset's 12 ns bound and the pin's 5.5 ns output delay. The full-load power
rose by 0.003 mW.

New and changed paths (``make worst-paths``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst path of each group, OpenSTA with the open extractor's parasitics::

  func ss max
  GROUP core_clk_reg_to_reg: slack 0.615 ns, u_epoch.divide_bit[2] to u_epoch.sched_rem[2]
  GROUP core_clk_reset_recovery: slack 5.124 ns, u_core_rst.stage2 to u_kalman.p_rr[15]/RESET_B
  GROUP modulator_outputs: slack 3.209 ns, u_core_rst.stage2 to lb_adc_en
  GROUP enable_u_ranging_gate.u_cell: slack 2.093 ns, core_srst_n to u_ranging_gate.u_cell/GATE
  GROUP enable_u_epoch.u_event_gate.u_cell: slack 4.843 ns, u_epoch.sched_period[3] to GATE
  GROUP enable_u_epoch.u_count_gate.u_cell: slack 9.264 ns, u_epoch.cycle_low[0] to GATE
  GROUP gate_reset_pins: slack 6.412 ns, core_srst_n to u_epoch.lb_adc_en/RESET_B
  func ff min
  GROUP core_clk_reg_to_reg: slack 0.124 ns, u_hist.rx_newest_epoch[15] to u_regs.lb_result[88]/SCD
  GROUP core_clk_reset_recovery: slack 0.253 ns, u_core_rst.stage2 to u_epoch.mod_chip/RESET_B
  GROUP enable_u_ranging_gate.u_cell: slack 1.722 ns, u_hist.win_stage[2] to GATE
  GROUP enable_u_epoch.u_event_gate.u_cell: slack 0.859 ns, u_epoch.pending to GATE
  GROUP enable_u_epoch.u_count_gate.u_cell: slack 0.578 ns, u_epoch.cycle_low[1] to GATE
  GROUP gate_reset_pins: slack 0.620 ns, u_core_rst.stage2 to u_ranging_clock.hold/RESET_B
  shift ss max
  GROUP modulator_outputs: slack 2.793 ns, core_rst_n to lb_adc_en
  GROUP enable_u_ranging_gate.u_cell: slack 6.243 ns, core_rst_n to GATE
  GROUP gate_reset_pins: slack 6.320 ns, core_rst_n to u_epoch.lb_adc_en/RESET_B

Release 1.4's record gives the groups that it shares: register to register
+0.610 ns at ss and +0.125 ns at ff, SRAM write +8.609 and +0.193 ns, reset
recovery at ff +0.310 ns. The closest removal check is now mod_chip's,
+0.253 ns at ff, because its reset comes from the tree's first buffer. The
groups of the other ports and crossings were not compared with release 1.4. ``make review-reset-pin-paths`` times core reset through the
registers' reset-to-output arcs, which the timer otherwise leaves out: the
three pins above, and core_srst_n through the gate reset into the enables
(event gate +3.475 ns, count gate +6.423 ns at ss; +1.467 to +2.262 ns at ff).
Into the ranging gate it reads -1.221 ns at ss, through the filter's cleared
phase and the enable's and-term into the nand's second input. That change
cannot pass, because the gate reset reaches the nand's first input, which
holds its output at 1, 2.093 ns inside the period, and the gate-level reset
runs with SDF see no enable change in a window.

Slew, load and fanout of every new net were within their limits at ss in both
modes (sign-off's electrical check). The worst slews by ``make worst-paths``
were 0.677 ns at spare_06_buf_8/A on the trunk and 0.606 ns at
u_epoch.pps_sample's SET_B, against 1.0 ns; the o21ai drives 0.010 pF against
0.048 pF.

Release runs
~~~~~~~~~~~~

Both runs started from a fresh clone of 420dd8f beside the locked files, with
an empty build folder and an empty HOME. ``make signoff`` extracted commit
28c6b65, built release 1.3's layout, ran both ECOs, patched and synthesized
the RTL, wrote the GDS and the hand-off views, then ran sign-off and the own
checks, and ended with exit status 0 after 2,357 s::

  eco-base: release 1.3 from commit 28c6b65
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  frozen       4 of 4 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 32 passed; not applicable: levels, faults
  RESET PHASE PASS
  reset_pin_paths: PASS
  make signoff: clock_tree: AIM MISS insertion 3.090 ns over the aim of 3.000 ns
  make signoff: idle_power: AIM MISS full_load 17.259 mW over the aim of 15.9 mW

Every figure of run 42 above repeated in it. ``signoff run
signoff/twtt.toml --release`` then gave SIGNOFF PASS (32 checks, record 20 of
20) in 1,060 s.
CI (``.ci/run``, which runs ``make ci``) passed 7 of 7 in another fresh clone
of 420dd8f with an empty HOME, in 530 s.

Reset phase check
~~~~~~~~~~~~~~~~~

``make reset-phase`` now fails on an enable change inside a latch window at
any of the three gates in every sweep, and has a traffic sweep at ss (receive
traffic on and a table write in its data phase when core_rst_n falls).

.. list-table::
   :header-rows: 1

   * - layout
     - trials
     - enable changes in a window
     - short pulses, registers off, words changed
   * - release 1.4 (run 41), bad input
     - 1,621 closed-gate, 1,222 traffic
     - 34 and 15, all at the first edge after the assertion
     - none
   * - release 1.5 (run 42)
     - 1,176 closed-gate, 1,222 traffic
     - none
     - none; shortest pulse 5.855 ns against 0.978 ns

The trials of release 1.4 in a window, by sweep and corner: ranging ss trial
209 (ranging gate); ranging ff trials 56 to 61 (ranging gate) and 92 to 97
(event gate); traffic ss trials 79 to 93 (event gate); event ff trials 21 to
26 (ranging gate), 57 to 62 (event gate) and 111 (count gate); count_closed ff
trial 14 (ranging gate); count_open ss trials 6 to 10 (count gate); count_open
ff trials 14 (ranging gate) and 56 (count gate). The earlier form of the check
watched only each sweep's own gate and counted 19 of them on release 1.3.
``make reset-phase-cases`` reruns the event ff sweep on release 1.4 and
passes only if it fails on the six event-gate trials listed in
``tests/cases/reset_phase/README.rst`` and nothing else. The review's bench
``make review-gate-reset-edges`` (48 resets with core_clk running, stopped and
restarted) passes on the patched RTL and failed 55 times on release 1.4's.

Run 39's slew detour
--------------------

The cause of run 39's slew miss, which run 40 covered by raising
``SLEW_MARGIN`` from 20 to 30, was traced on run 39 rebuilt from commit
1c8898b, which repeated it exactly (653 um, 1.105 ns, setup +1.3586 ns).

.. list-table:: The net rebuffer1280 to rebuffer5934 through global routing
   :header-rows: 1

   * - step
     - route
     - slew by the flow's estimate
     - pins over 1.0 ns in the block
   * - first route
     - 303.6 um (met2 55, met4 248)
     - 0.415 ns
     - 4
   * - after slew repair
     - unchanged
     - 0.415 ns
     - 0
   * - after timing repair's reroute
     - 869.4 um
     - 0.934 ns
     - 24
   * - after antenna repair and the clock pads
     - unchanged
     - 1.042 ns
     - 43

Timing repair on the global routes resized 2,199 cells and added 113 hold
buffers, and the reroute that followed took the net round the congestion in
the middle of the band. The detailed route ran 653 um, 370 on met4 and 240 on
met5. No blockage, macro halo, trunk buffer, strap or spare cluster lies on
it, and run 38 without spares had the same congestion there. In run 39, 82
nets grew by more than 100 um after the slew repair, and run 40 still reached
0.963 ns at ``u_bridge.addr_word[3]/D``, on a net routed 1,950 um between
pins 649 um apart.

One trial kept ``SLEW_MARGIN = 20`` and appended to ``flow/grt_post.tcl``::

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement
  global_route -end_incremental
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas

It added 38 buffers and resized 33 cells, and sign-off's electrical check
passed (19 of 19, worst slew 0.913 ns at rebuffer1150/A), with setup at
+1.3606 ns and hold at +0.1214 ns; the detailed router and the antenna check
reported no violation. Only slack and electrical were run on it. The plan's
section Slew after rerouting tells the next base layout to do this. No layout
change is in release 1.5.

What was not checked
--------------------

- The formal proof of the split tap still runs on release 1.3's tap.
- The review read the change, not the rest of the RTL, and ran no whole
  sign-off; the whole sign-off above did.
- The gate-level reset runs use the cell models, which show no metastability;
  release 1.5's answer to that is that no enable changes in a window at all.
- The SRAMs have typical views only, so paths through them, macro power and
  the IR drop are estimates.
