Release 2.0: an all-layer revision of release 1.5
=================================================

Release 2.0 of ``twtt`` is laid out in run 46, from commit 52ec8ce's flow and
RTL (the commits after it change only flow checks that leave the routed DEF
unchanged, and documents). Sign-off passes on it, and every target of the
release is met except the two project aims, insertion and full-load power,
which three attempts each have missed (below). No tag marks it. It has release 1.5's function at the ports. The RTL changes of releases
1.4 and 1.5, which were metal-only ECOs of release 1.3 built from patches in
``eco/``, are ordinary RTL, and make lays the block out from ``rtl/`` in all
layers with no older commit, patch or ECO stage. The core reset, its clocked
copy and the gate reset come out of one wrapper (review row RS1), the split tap
defers each step of its upper bits (the third attempt at the full-load power
aim), and the flow repairs slew once more after its last global-route changes,
as the plan's section Slew after rerouting had asked.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - the tap upper gates take scan_en as their test enable
     - review row RR5 (release 1.4's patch)
     - 7e10098
   * - the registers behind the free-clock gates' enables take the gate reset
     - review row GR1 (release 1.5's patch)
     - 7e10098
   * - ``core_reset``: asynchronous, clocked and gate resets from one wrapper,
       the clocked reset asserted through two stages; lb_adc_en's port from a
       register of its own
     - review row RS1
     - 7e10098
   * - the filter's phase, sweep flag and reject strobe on the clocked reset,
       synchronously
     - RS1: their asynchronous gate reset reached the ranging gate's enable at
       -1.36 ns of setup slack with the reset arcs on
     - 435ed7c
   * - the gate reset is ``arst_n | (srst_n & ~scan_mode)``, the asynchronous
       reset itself in scan
     - with ``scan_mode ? core_rst_n : (stage2 | srst_n)`` the locked bench's
       core reset with scan_mode high never started an epoch in sign-off's
       gate-level simulation of either netlist
     - 65a666e
   * - a copy of the clocked reset register for the gate reset alone
     - review row RS1's open path into the ranging gate's enable
     - tried in d4155d1 and taken out in bee98e9: with it the locked bench's
       core reset in scan mode never started an epoch in sign-off's
       gate-level simulation of either netlist, where the RTL passed; the
       flow's branch below took its place
   * - the tap upper bits keep each step pending until their next edge
     - the full-load power aim (third attempt)
     - 0ab2c2f

The locked bench passes on the RTL (18 of 18), as do ``make
review-gate-reset-edges`` (48 trials, every enable change on a core_clk edge),
``make xcheck`` and ``make formal``. The review's fix of row RS2 was tried in
two forms and reverted (trials below), so ``make review-stopped-clock-reset``
fails on release 2.0 and stays in as a listed miss. Synthesis gives 32,732 cells against 34,305 for release
1.5's patched RTL. It names the four reset ports (``tools/synth.tcl``), since
without them it no longer took the core reset for a reset once the
synchronizer's first stage waited for the clocked reset, and turned 630 fewer
register bits into clock gates (523 gates for 3,958 bits, against 627 for
4,588 on that RTL and 606 for 4,426 on the release's). That build drew 19.26 mW at full load.

Layout changes
--------------

- ``SLEW_MARGIN`` is 20 again, and ``flow/grt_post.tcl`` repairs slew and load
  twice more on the final global routes: after the reroutes that timing
  repair, the pads and hold repair caused, and after antenna repair, whose
  loads had pushed five pins to 1.115 ns in a trial.
- ``SETUP_SLACK_MARGIN`` is 1.0 ns, the release's aim. With none, the first
  layouts reached +0.04 ns at sign-off.
- The trunk builds only the spine segments that have sinks. In release 1.5
  clk_free_spine_3 drove nothing.
- The leaf pads also take the tap upper gates, which hang on the slot gate's
  driver in place of leaves, and ``flow/drt_post.tcl`` pads the leaves once
  more after detailed routing, on the routes extracted with the kit's max
  rules.
- ``flow/pin_resets.tcl`` drives the clear of each register behind the three
  core_clk output pins from the core reset tree's head through a branch of its
  own (review row RS3), and mod_chip's register joins lb_adc_en's beside its
  pin.
- ``flow/gate_centres.tcl`` moves each clock gate that drives its registers
  straight to their centre, and buffers groups wider than 100 um or of 12
  registers or more, since sign-off's clock check holds register clock pins to
  150 ps at tt (168 ps on one trial). It leaves the SRAM gates where placement
  put them, beside their macros' clk0 pins (review row RS13): on run 45 four
  of the six stood 387 to 702 um away.
- ``flow/gate_reset_branch.tcl`` drives the gate reset's input from the
  clocked reset register through a branch of its own (an inv_8 here, since the
  tree carries the reset inverted at that cell), in place of the eight
  buffers of the clocked reset's tree that it took on run 45 (review row RS1).
- In each column of the trunk, the gates with a buffer of their own and the
  SRAM gates sit on leaves apart from the other gates, and the pads leave the
  SRAM gates' leaves alone, since the macros' own paths time their clock pins.

The floorplan, outline rule, pins, grid, trunk and the 51 spare clusters are
release 1.3's. The die follows the netlist's area at 45% utilization, so it is
2,005.88 by 1,336.92 um (2,681,701 um2), 0.46 um wider than release 1.5's.

Layouts of this release
-----------------------

Run 43 laid out the fold (commit 7b7a2ab) with the flow's first two changes.
Its core_clk paths were fine (setup +1.176 ns at sign-off, insertion 3.193 ns,
skew 0.440 ns), but the first review found the three output pins 7.5 to
9.2 ns after core_rst_n and the gate reset's path into the ranging gate's
enable at -1.36 ns with the reset arcs on. Run 44 (commit aa2eeac) had the
reset fixes, the deferred tap step and synthesis with the reset ports named:
setup +0.678 ns, skew 0.443 ns, insertion 3.150 ns, full load 14.992 mW and
idle 1.616 mW at ss, pins 4.65 to 4.85 ns. Run 45 (commit 65a666e) passed
sign-off but missed the full-load bar (17.402 mW), the skew target
(0.556 ns) and the reset path into the ranging gate (-0.143 ns). Run 46 is the
release. Between them these trials were judged on routed layouts and changed
or dropped:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - outcome
   * - one driver of at most eight loads at each group's centre for every
       large gate, in place of one driver beside the gate
     - skew 0.416 to 0.582 ns, insertion up to 3.474 ns: the tap upper gates,
       on the faster drivers, became the earliest registers
     - dropped
   * - a copy of the synchronizer's last stage for the output registers
     - sign-off's crossings check refuses a first stage that feeds two
       registers
     - dropped
   * - the synchronizer's stages moved beside core_rst_n's pin
     - pins 4.0 to 5.1 ns, but the core reset tree's root at the die's edge
       cost setup (+0.218 ns, a recovery path)
     - dropped
   * - bounds on core reset's way to the output registers in the flow's
       constraints (1.5 and 3.0 ns, then 2.0 and 3.5 ns)
     - pins 4.6 to 5.5 ns, but repair keeps its setup margin on the bounds
       and works from the worst end, so setup fell to +0.146 ns; with looser
       bounds lb_adc_en reached 7.3 ns
     - replaced by ``flow/pin_resets.tcl``
   * - ``SETUP_SLACK_MARGIN`` 0, 0.5 and 1.0 ns
     - +0.035, +0.354 and +0.663 ns at sign-off on otherwise equal flows
     - 1.0 ns kept
   * - leaf pads aimed at the 80th percentile in place of the 90th
     - skew 0.507 ns against 0.443 ns
     - dropped
   * - synthesis without the reset ports named
     - 523 clock gates for 3,958 bits, 19.26 mW at full load
     - the ports are named
   * - the review's fix of row RS2, in two forms
     - refused by sign-off's crossings check; the second form hung the
       locked bench's scan-mode reset in gate-level simulation
     - reverted, RS2 open
   * - tap upper gates on the ranging clock (the third insertion attempt)
     - 3.120 ns against 3.183 ns, but +0.90 mW and setup +0.097 ns
     - dropped
   * - a copy of the clocked reset register for the gate reset (on run 45's
       flow)
     - the reset path passed (+0.995 ns), full load 16.396 mW, skew 0.453 ns,
       but sign-off's gate-level simulation failed the locked bench's
       scan-mode core reset on both netlists (22 of 24)
     - taken out
   * - the gate reset's branch, with the SRAM gates left in place and the
       gates beside an SRAM gate padded one by one
     - reset paths +2.151 ns at ss, setup +1.128 ns, hold +0.078 ns,
       full load 17.145 mW, skew 0.481 ns: the early registers sat behind
       plain gates on leaves whose latest register was behind a buffered gate
     - kept, with the next change
   * - leaves by kind (gates with a buffer of their own and SRAM gates apart)
     - skew 0.295 ns, insertion 3.289 ns, full load 17.182 mW, setup
       +1.217 ns
     - kept, run 46


Runs
----

``signoff run signoff/twtt.toml --record`` on run 46 gave SIGNOFF PASS
(30 checks, 19 minutes) and wrote ``runs/signoff.csv``::

  PASS  electrical   19 of 19 items passed
  PASS  crossings    8 of 8 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       28 of 28 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS twtt: 30 passed; not applicable: frozen, levels, faults, record

``make own-checks`` on run 46 passed every check (exit 0) and printed the two
aims as missed::

  clock_tree: AIM MISS insertion 3.289 ns over the aim of 3.000 ns
  clock_tree: PASS, insertion 3.289 ns within 3.500 ns, skew 0.295 ns within 0.600 ns
  idle_power: AIM MISS full_load 17.182 mW over the aim of 15.9 mW
  idle_power: PASS, idle power 11.0% of full load at ss_100C_1v60, within 15%
  reset_pin_paths: PASS u_core_rst.srst_n$_DFF_P_ to u_ranging_gate.u_cell/GATE, max slack 2.042 ns
  macro_gate_reach: PASS, 6 macro gates within 60.0 um of their clk0 pin
  RESET PHASE PASS

.. list-table:: Figures of releases 1.5 and 2.0 (ss unless named)
   :header-rows: 1

   * - figure
     - limit or target of this release
     - release 1.5 (run 42)
     - first 2.0 layout (run 45)
     - release 2.0 (run 46)
   * - setup slack, func
     - at least +0.30 ns (aim +1.0 ns)
     - +0.612 ns
     - +1.307 ns
     - +1.217 ns
   * - hold slack
     - at least 0
     - +0.126 ns (ff)
     - +0.085 ns (ff)
     - +0.090 ns (ff)
   * - core_clk insertion / skew
     - 3.5 ns (aim 3.0) / 0.4 ns
     - 3.090 / 0.357 ns
     - 3.318 / 0.556 ns
     - 3.289 / 0.295 ns, insertion aim missed
   * - full-load / idle standard-cell power
     - 17.259 mW (aim 15.9) / 2.0 mW and 15%
     - 17.259 / 1.589 mW (9.2%)
     - 17.402 / 1.879 mW (10.8%)
     - 17.182 / 1.889 mW (11.0%), aim missed
   * - the same at tt
     - (reported)
     - 21.165 / 1.598 mW
     - 21.333 / 1.931 mW
     - 21.072 / 1.944 mW (9.2%)
   * - lane spread, worst port and edge
     - 0.5 ns
     - 0.301 ns
     - 0.090 ns
     - 0.090 ns
   * - power over the workload, tt (SRAMs by estimate)
     - goal 55.0 mW
     - 49.94 mW
     - 50.14 mW
     - 49.90 mW
   * - static IR drop (estimate)
     - 3% (the block's share 1.0%)
     - 0.122%
     - 0.119%
     - 0.118%
   * - core_rst_n to lb_adc_en, mod_epoch, mod_chip
     - 6.5 ns
     - 4.375, 5.509, 5.379 ns
     - 4.449, 4.946, 5.029 ns
     - 3.993, 4.972, 4.630 ns
   * - reset paths into the gate enables, reset arcs on
     - met at ss and ff
     - -1.221 ns (GR2's argument)
     - -0.143 ns at ss into the ranging gate
     - at least +2.042 ns at ss and +0.963 ns at ff
   * - SRAM gates from their clk0 pins
     - 60 um (the plan's adjacent gate)
     - (not measured)
     - 34 to 702 um, four over
     - 19.3 to 32.6 um
   * - logic and clock cells that drive nothing
     - none
     - 7
     - none
     - none
   * - routed signal nets over twice their pins' half perimeter
     - (reported)
     - 94, longest 1,950 um for 649 um
     - 106, longest 1,186 um for 584 um
     - 102, longest 1,876 um for 110 um
   * - SRAM input slew
     - 0.15 ns
     - 0.103 ns
     - 0.116 ns
     - 0.118 ns
   * - timing models against the routed netlist
     - 10 ps or 1%
     - within
     - 5.3 ps at worst
     - 7.8 ps at worst
   * - spares, share of cells
     - 1 to 2%
     - 1.75%
     - 1.73%
     - 1.73%, reach 107.3 um
   * - placed cells / synthesized cells
     - about 36,000
     - 41,949 / 34,305
     - 41,440 / 32,732
     - 41,593 / 32,732
   * - gated flops
     - 85%
     - 99.0%
     - 99.0%
     - 99.0%
   * - mutants, all / control; coverage
     - 26 of 30 / 14 of 20; 90%
     - 29 of 30 / 18 of 20; 99.5 / 98.5%
     - 28 of 30 / 18 of 20; 99.5 / 98.5%
     - 28 of 30 / 18 of 20; 99.5 / 98.5%

The reset phase check on run 46 passed its nine sweeps at ss and ff with no
enable change inside a latch window and no short pulse: 147 trials in each
gate and corner sweep and 1,222 in the traffic sweep, the shortest high pulse
on a gated net 5.854 ns against the 0.978 ns limit. Scan shift passed on its
8 chains (longest 1,393 flops), xcheck, SRAM edges, the gate probe and the
boundary model (156 group figures) passed too.

The detour count (``make detours``) fell from 106 to 102 signal nets. The
longest, net9032, is a slew repair buffer's net with an antenna load on it,
and the router took it up to met5 along the die's north edge, 1,876 um for
pins within a 110 um box. The next are 615 um for 280 um (net9023) and two
23-pin nets of about 470 um for 214 um. Sign-off's electrical check passes
all of them. The setup margin stays at
the aim: +1.217 ns at sign-off against +0.612 ns on release 1.5 (run 42).

Worst path of each group (``make worst-paths`` on run 46, func, setup at ss
and hold at ff, without sign-off's derates):

.. list-table::
   :header-rows: 1

   * - group
     - setup, ss
     - hold, ff
     - worst hold path
   * - core_clk register to register
     - +1.447 ns
     - +0.093 ns
     - u_kalman.u_ring.predictions[13][14] to [14][14]
   * - core_clk reset recovery and removal
     - +4.508 ns
     - +0.315 ns
     - u_core_rst.stage2 to u_epoch.mod_epoch's clear
   * - SRAM read / write
     - +4.529 / +8.551 ns
     - +6.121 / +0.391 ns
     - u_hist.u_tab_rx.wdata_q[3] to its macro's din0[3]
   * - ADC capture, rx / lb
     - +5.360 / +5.362 ns
     - +0.785 / +0.815 ns
     - rx_i[2] and lb_i[4] to their lane flops
   * - hclk register to register
     - +15.895 ns
     - +0.175 ns
     - u_ahb.addr_word[5] to u_ahb.state[1] (scan input)
   * - crossings (bounded), four directions
     - +8.026 to +9.733 ns
     - (none timed)
     - 
   * - modulator outputs
     - +4.010 ns
     - +0.348 ns
     - u_epoch.lb_adc_en to its pin
   * - pps input
     - +4.744 ns
     - +0.174 ns
     - pps_in to u_epoch.pps_sample
   * - AHB inputs / outputs
     - +8.315 / +8.910 ns
     - +0.139 / +0.259 ns
     - hwdata[17] in, hrdata[18] out
   * - scan inputs / outputs
     - +6.754 / +6.716 ns
     - +0.224 / +0.450 ns
     - scan_in[1] in, scan_out[4] out
   * - ranging gate, event gate, count gate enables
     - +2.868, +4.330, +9.710 ns
     - +1.783, +0.925, +0.455 ns
     - u_epoch.cycle_low[1] to the count gate
   * - gate reset pins
     - +8.709 ns
     - +0.322 ns
     - u_core_rst.srst_n to u_epoch.lb_adc_request's clear

In shift mode the same groups give at least +4.822 ns of setup at ss, and
the same hold figures at ff.

The third attempts at the two project aims, and their outcome:

.. list-table::
   :header-rows: 1

   * - aim
     - attempts
     - best figure
     - release 2.0
   * - core_clk insertion, 3.0 ns
     - trunk balancing (1.1), trunk sizing on the global routes (1.2), the
       tap upper gates on the ranging clock (2.0, dropped)
     - 3.090 ns (release 1.5)
     - 3.289 ns, missed; no further attempt
   * - full-load power, 15.9 mW at ss
     - the levers judged by group and unit (1.1), the SRAM clocks by access
       and the split tap accumulators (1.2), the deferred upper step (2.0,
       kept)
     - 14.992 mW (run 44, before the clock slew fixes)
     - 17.182 mW, missed; no further attempt

What was not checked
--------------------

- The clean-clone runs were made on commit f2b23c2 with an empty build folder
  and an empty HOME: ``make signoff`` rebuilt the same routed DEF and gave
  SIGNOFF PASS with every own check passed (exit 0, 40 minutes), ``--release``
  gave SIGNOFF PASS, and ``.ci/run`` passed on 287ae40, which adds only the
  integration notes. In a clean clone sign-off's lock
  check has no locked copy beside it and is not applicable; in the working
  tree it passed (3 of 3) on the record run.
- ``make formal`` (10 tasks), ``make equivalence`` (equivalent), ``make
  capture-faults`` (128 of 128) and ``make check-scripts`` (38 passed, 0
  failed, each own check failing on its bad input, the new macro gate case
  among them) passed on the release.
- Row RS2 (a core reset that no core_clk edge sees) stays open, and ``make
  review-stopped-clock-reset`` fails on release 2.0 as a listed miss.
- Row RS20 (a padded gate on a large gate's driver drops out of the later pad
  passes) stays open; the skew meets its target.
- The changes that answer review rows RS19 and RS21 came after the third
  review reading and have had no review reading.
- The SRAMs have typical views only, so paths through them, macro power and
  the IR drop are estimates.
