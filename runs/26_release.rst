Release 2.0: an all-layer revision of release 1.5
=================================================

Release 2.0 of ``twtt`` is laid out in run 45 and is not signed off as a
release: sign-off passes on it, but four of its targets are missed (below).
No tag marks it. It has release 1.5's function at the ports. The RTL changes of releases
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
     - this commit's parent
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
  150 ps at tt (168 ps on one trial).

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
idle 1.616 mW at ss, pins 4.65 to 4.85 ns. Run 45 is the release. Between them
these trials were judged on routed layouts and changed or dropped:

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


Runs
----

``signoff run signoff/twtt.toml --record`` on run 45 gave SIGNOFF PASS
(30 checks) and wrote ``runs/signoff.csv``::

  PASS  crossings    8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       28 of 28 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS twtt: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Figures of releases 1.5 and 2.0 (ss unless named)
   :header-rows: 1

   * - figure
     - limit or target of this release
     - release 1.5 (run 42)
     - release 2.0 (run 45)
   * - setup slack, func
     - at least +0.30 ns (aim +1.0 ns)
     - +0.612 ns
     - +1.307 ns
   * - hold slack
     - at least 0
     - +0.126 ns (ff)
     - +0.085 ns (ff)
   * - core_clk insertion / skew
     - 3.5 ns (aim 3.0) / 0.4 ns
     - 3.090 / 0.357 ns
     - 3.318 / 0.556 ns, both missed
   * - full-load / idle standard-cell power
     - 17.259 mW / 2.0 mW and 15%
     - 17.259 / 1.589 mW (9.2%)
     - 17.402 / 1.879 mW (10.8%), full load missed
   * - lane spread
     - 0.5 ns
     - 0.301 ns
     - 0.090 ns
   * - power over the workload, tt (SRAMs by estimate)
     - goal 55.0 mW
     - 49.94 mW
     - 50.14 mW
   * - static IR drop
     - 3% (goal 1.0%)
     - 0.122%
     - 0.119%
   * - core_rst_n to lb_adc_en, mod_epoch, mod_chip
     - 6.5 ns
     - 4.375, 5.509, 5.379 ns
     - 4.449, 4.946, 5.029 ns
   * - reset paths into the gate enables, reset arcs on
     - met at ss and ff
     - -1.221 ns (GR2's argument)
     - -0.143 ns at ss into the ranging gate, missed; others met
   * - logic and clock cells that drive nothing
     - none
     - 7
     - none
   * - routed signal nets over twice their pins' half perimeter
     - (reported)
     - 94, longest 1,950 um for 649 um
     - 106, longest 1,186 um for 584 um
   * - spares, share of cells
     - 1 to 2%
     - 1.75%
     - 1.73%
   * - placed cells / synthesized cells
     - about 36,000
     - 41,949 / 34,305
     - 41,440 / 32,732
   * - mutants, all / control; coverage
     - 26 of 30 / 14 of 20; 90%
     - 29 of 30 / 18 of 20; 99.5 / 98.5%
     - 28 of 30 / 18 of 20; 99.5 / 98.5%

The own checks on run 45 passed for spares, unloaded cells, lane spread,
clock tree (within the specification's limits), gated share (99.0%), idle
power (10.8%), SRAM slew (0.116 ns), SRAM edges, scan shift, xcheck and the
boundary model (5.3 ps at worst); ``make review-reset-pin-paths`` fails on the
one path above. The reset phase check was still running when this record was
written, and its result is not recorded. The third attempt at the full-load
aim, the tap's deferred upper step, gave 14.992 mW on run 44; the clock slew
fixes that sign-off's clocks check then needed took it back to 17.402 mW.


What was not checked
--------------------

- No clean clone of the release was built, so ``make signoff`` from a clean
  clone, ``signoff run signoff/twtt.toml --release`` and CI were not run on
  release 2.0.
- The reset phase check's result on run 45 and ``make capture-faults`` on run
  45 are not recorded.
- The integration notes' pin table, boundary slacks and IR figures were
  measured on a trial layout of this release before the last clock and reset
  branch changes; their power and clock figures are run 45's where the notes
  say so.
- The review did not read the changes made after it (listed in the design
  review).
- The SRAMs have typical views only, so paths through them, macro power and
  the IR drop are estimates.

