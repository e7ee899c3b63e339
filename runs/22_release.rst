Release 1.2
===========

Release 1.2 of ``twtt`` is commit 92c81c8. It holds run 38's layout, with the SRAM macros clocked by
access, the split tap accumulators, the register file and epoch timer gates, and the balancing and
ADC lane changes of ``runs/21_power_release.rst``, the hand-off views in ``views/`` and
``runs/signoff.csv`` recorded on run 38. No tag marks it. Later commits change only documents and
run records.

Runs
----

Both runs started from a fresh clone of 92c81c8 beside the locked files, with an empty build folder
and an empty HOME. ``make signoff`` rebuilt everything from synthesis through the hand-off views,
ran sign-off and then the own checks, and ended after 1,329 s with exit status 2, because the
clock-tree check misses its insertion aim::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  record       20 of 20 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: frozen, levels, faults
  lane_spread: PASS at ss_100C_1v60
  clock_tree: MISS insertion 3.097 ns over 3.000 ns
  clock_tree: FAIL: 1 misses
  gated_share: PASS
  idle_power: PASS, idle power 9.6% of full load at ss_100C_1v60, within 15%
  sram_slew: PASS, worst SRAM input slew 0.107 ns within 0.150 ns at ss_100C_1v60
  sram_edges: PASS: every selected cycle reaches its macro, and every other macro edge deselects
  SCAN PASS
  XCHECK PASS
  GATE PROBE DONE: 3 idle epochs watched
  boundary_model: PASS, 156 group figures within tolerance

``signoff run signoff/twtt.toml --release`` then judged the same build under the release bars, in
a folder of its own::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: frozen, levels, faults

It ended with exit status 0 after 885 s. The release bars judge sign-off's checks only, and
``signoff/pending`` holds no row of them. Its two rows are the project's own, for the insertion and
full-load aims, which sign-off does not judge.

The rebuild repeated run 38 exactly: the rebuilt views equal the committed ones, the record check
holds all 20 recorded figures, and every own figure below is the one of run 38.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - aim or limit
     - release 1.1 (run 25)
     - release 1.2 (run 38)
   * - setup slack, ss
     - at least +0.30 ns
     - +1.150 ns
     - +0.977 ns
   * - hold slack, every corner
     - at least 0
     - +0.119 ns
     - +0.124 ns
   * - core_clk insertion, ss
     - aim 3.0 ns, limit 3.5 ns
     - 2.953 ns
     - 3.097 ns, aim not met
   * - core_clk skew, ss
     - aim 0.4 ns, limit 0.6 ns
     - 0.278 ns
     - 0.311 ns
   * - standard cells at full load, ss
     - aim 15.9 mW
     - 18.962 mW
     - 17.400 mW, aim not met
   * - standard cells idle, ss
     - aim 2.0 mW
     - 2.296 mW
     - 1.671 mW
   * - idle over full load, ss
     - at most 15%
     - 12.1%
     - 9.6%
   * - SRAM macros at full load, ss (estimate)
     - reported
     - 12.27 mW
     - 0.23 mW
   * - whole workload, tt (SRAMs by estimate)
     - goal 55.0 mW
     - 63.61 mW
     - 50.10 mW
   * - IR drop per rail (estimate)
     - the block's share, 1.0%
     - 0.150%
     - 0.127%
   * - per-lane spread
     - at most 0.5 ns
     - 0.219 ns
     - 0.288 ns
   * - flops behind gates
     - at least 85%
     - 98.6%
     - 99.0%
   * - SRAM input slew, ss
     - at most 0.15 ns
     - 0.117 ns
     - 0.107 ns
   * - timing models against the netlist
     - within 10 ps or 1%
     - 6.3 ps
     - 3.6 ps
   * - die area
     - aim unchanged, goal 2,690,000 um2
     - 2,657,100 um2
     - 2,671,250 um2, aim not met
   * - placed cells
     - about 36,000, ceiling 72,000
     - 37,887
     - 41,303
   * - samples in an epoch, solution cycles
     - 8,184, at most 2,000
     - 8,184, 716
     - 8,184, 716
   * - mutants caught
     - 85% and 70%
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

What was not checked
--------------------

- ``.ci/run`` (apt packages and ``make ci``) passed 7 of 7 steps with an empty HOME in about six
  minutes, but in the same clone after ``make signoff``, so its build folder was not empty and its
  placement step reused the rebuilt stages.
- ``make formal`` was run on the split tap and the discriminator before the release commit, on the
  same RTL, not in these clean clones.
- The full-load and insertion aims and the die area aim are not met, as the project's rows in
  ``signoff/pending`` and ``runs/21_power_release.rst`` say. Releases 1.1 and 1.0 were not rebuilt in this
  session; their commits are unchanged.
- The SRAMs have a typical view only, so every path through them, their power and the IR drop are
  estimates.
