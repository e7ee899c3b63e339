Release 1.0
===========

Release 1.0 of ``twtt`` is commit 6aa7f07, tagged ``v1.0``. It holds run 22's layout
(``runs/15_handoff.rst``), the hand-off views in ``views/`` and the integration notes. Later
commits change only the run records and the README.

Runs
----

Both runs started from a fresh clone of 6aa7f07 beside the locked files, with an empty build
folder and an empty HOME. ``make signoff`` rebuilt everything from synthesis through the hand-off
views, ran sign-off and then the own checks, and ended with exit status 0 after 694 s::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: frozen, levels, faults
  lane_spread: PASS at ss_100C_1v60
  clock_tree: PASS, insertion 3.397 ns within 3.500 ns, skew 0.351 ns within 0.600 ns
  gated_share: PASS
  idle_power: PASS, idle power 12.8% of full load at ss_100C_1v60, within 15%
  sram_slew: PASS, worst SRAM input slew 0.117 ns within 0.150 ns at ss_100C_1v60
  SCAN PASS
  XCHECK PASS
  GATE PROBE DONE: 3 idle epochs watched
  boundary_model: PASS, 156 group figures within tolerance

``signoff run signoff/twtt.toml --release`` in the same clone then judged the release bars, with
nothing open, and ended after 716 s::

  SIGNOFF PASS twtt: 31 passed; not applicable: frozen, levels, faults

The committed views were equal to the rebuilt ones in both runs (Liberty figures within 1%, the
abstract exactly). ``.ci/run`` in another fresh clone with an empty HOME ran ``make ci`` in
3 minutes 43 seconds: 7 passed, 0 failed.

Figures against the README
--------------------------

======================================  ===============  ===============
Figure                                  README (run 22)  Release
======================================  ===============  ===============
Setup slack, func, ss                   +1.412 ns        +1.412 ns
Hold slack, func, ff                    +0.133 ns        +0.133 ns
core_clk insertion, skew, ss            3.40, 0.35 ns    3.397, 0.351 ns
Per-lane spread, worst                  0.218 ns         0.218 ns
Flops behind gates                      98.6%            98.6%
Idle over full load, ss                 12.8%            12.8%
Idle over full load, tt                 11.3%            11.3%
SRAM input slew, worst, ss              0.117 ns         0.117 ns
Boundary check, worst difference        7.9 ps           7.9 ps
Solution cycles                         716              716
Die area                                2,657,100 um2    2,657,100 um2
Placed cells                            36,976           36,976
Power, whole workload, tt               62.15 mW         62.15 mW
======================================  ===============  ===============

Every figure was repeated exactly, since the flow runs with a fixed thread count and seed.

Not checked
-----------

- ``make check-scripts`` (each own check on its bad input) and ``make worst-paths`` were not run in
  the release clone. Both ran on the same layout in the working checkout before the release
  (19 passed, 0 failed).
- ``make formal`` was not run again. Its last run was on the RTL that is released.
- The open items of the README stand: the 0.10 ns margin to the insertion limit, the clock
  structure behind the ranging gate awaiting its review, the SRAMs' typical-only view (SRAM paths,
  macro power and IR drop are estimates), the IR drop fed over every met5 pin, the boundary check's
  limits and the surviving mutants.
