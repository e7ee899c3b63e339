Release 1.1
===========

Release 1.1 of ``twtt`` is commit ed25edb. It holds run 25's layout, with the designed core_clk
trunk (``runs/18_clock_trunk.rst``) and the supply pins at the met5 strap ends
(``runs/17_grid.rst``), the hand-off views in ``views/`` and the integration notes. No tag marks it.
Later commits change only documents and run records.

Runs
----

Both runs started from a fresh clone of ed25edb beside the locked files, with an empty build folder
and an empty HOME. ``make signoff`` rebuilt everything from synthesis through the hand-off views,
ran sign-off and then the own checks, and ended with exit status 0 after 820 s::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  record       20 of 20 items passed
  OPEN  goals        4 of 5 items passed
          fail power_mw: 63.608 (at most 60.1) [open: ...]
  SIGNOFF OPEN twtt (not signed off): 30 passed; open: goals; not applicable: frozen, levels, faults
  lane_spread: PASS at ss_100C_1v60
  clock_tree: PASS, insertion 2.953 ns within 3.000 ns, skew 0.278 ns within 0.400 ns
  gated_share: PASS
  idle_power: PASS, idle power 12.1% of full load at ss_100C_1v60, within 15%
  sram_slew: PASS, worst SRAM input slew 0.117 ns within 0.150 ns at ss_100C_1v60
  SCAN PASS
  XCHECK PASS
  GATE PROBE DONE: 3 idle epochs watched
  boundary_model: PASS, 156 group figures within tolerance

``signoff run signoff/twtt.toml --release`` in the same clone then judged the release bars, under
which nothing may stay open, and ended with exit status 1 after 503 s::

  SIGNOFF FAIL twtt (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

The one failure is the power goal of this release, which ``signoff/pending`` lists with its figure
and cause. Every check of the specification passed in both runs. ``.ci/run`` in another fresh clone
with an empty HOME ran ``make ci`` in 255 s: 7 passed, 0 failed. ``make check-scripts`` in the
working checkout, on run 25's layout, showed every own check failing on its bad input and passing on
the routed design: 21 passed, 0 failed.

Figures of release 1.0 and 1.1
------------------------------

======================================  ===============  ===============  ===============
Figure                                  1.0 (run 22)     1.1 (run 25)     1.1 release run
======================================  ===============  ===============  ===============
Setup slack, func, ss                   +1.412 ns        +1.150 ns        +1.150 ns
Hold slack, func, ff                    +0.133 ns        +0.119 ns        +0.119 ns
core_clk insertion, ss                  3.397 ns         2.953 ns         2.953 ns
core_clk skew, ss                       0.351 ns         0.278 ns         0.278 ns
Per-lane spread, worst                  0.218 ns         0.219 ns         0.219 ns
Flops behind gates                      98.6%            98.6%            98.6%
Cells at full load, ss                  17.665 mW        18.962 mW        18.962 mW
Cells idle, ss                          2.264 mW         2.296 mW         2.296 mW
Idle over full load, ss                 12.8%            12.1%            12.1%
Power, whole workload, tt               62.15 mW         63.61 mW         63.61 mW
IR drop, worst rail                     0.036%           0.150%           0.150%
SRAM input slew, worst, ss              0.117 ns         0.117 ns         0.117 ns
Boundary check, worst difference        7.9 ps           6.3 ps           6.3 ps
Solution cycles                         716              716              716
Die area                                2,657,100 um2    2,657,100 um2    2,657,100 um2
Placed cells                            36,976           37,887           37,887
======================================  ===============  ===============  ===============

Every figure of run 25 was repeated exactly, since the flow runs with a fixed thread count and
seed. The IR drop of 1.0 was fed over the whole met5 straps and that of 1.1 at their ends only, so
the two are not alike.

Not checked
-----------

- ``make check-scripts`` and ``make worst-paths`` ran in the working checkout, not in the clone.
- ``make formal`` was not run again; the RTL is unchanged since release 1.0.
- The insertion table of the integration notes was measured on run 25's hand-off files; the
  comparisons of the models' clock tree arcs and of sign-off's clock means with it were not
  repeated.
- The SRAMs have a typical view only, so power, IR drop and the paths through them are estimates.
