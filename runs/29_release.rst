Release 2.3: the die within the outline goal, and full-load power back under release 1.5's
=========================================================================================

Release 2.3 of ``twtt`` is laid out in all layers from ``rtl/`` in run 56,
from commit a98ff5a. It keeps release 2.2's function at the ports and takes
back the area and power that release 2.2 added without serving its mends.
Run 52, release 2.2's layout, was over the locked die goal (2,735,073 against
2,690,000 um2) and over release 1.5's full-load power (17.556 against
17.259 mW). Run 56 is 2,671,482 um2 and 16.348 mW, and sign-off passes. No
tag marks the release.

Where release 2.2's cells came from
-----------------------------------

Synthesis was run again on the commits of release 2.2's three steps. The
cell count and the area (macros included) of each netlist:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
     - registers in the filter
   * - release 2.1 (140f7ce)
     - 31,382
     - 1,884,258.7
     - 2,309
   * - with the slew fix alone (689175c)
     - 32,558
     - 1,884,206.2
     - 2,309
   * - with the Joseph form at the registers' LSB (79dc399)
     - 33,882
     - 1,894,731.3
     - 2,447
   * - release 2.2 (run 52)
     - 35,191
     - 1,905,396.5
     - 2,635

The slew fix adds two terms to ``code_replica`` and no area. Its 1,176 cells
are a different mapping of the same logic: synthesis took 653 fewer a21o_1
and 1,029 more o21ai_0, with smaller cells elsewhere, for 52 um2 less in all.
The rest of the growth is the filter. Synthesized alone, ``kalman`` grows from
92,913 to 111,554 um2: the covariance, column, S, residual and accumulator
registers widen or are new (326 registers), and the multiplier, adder and
divider widen with them. All of it serves the Joseph form and the 8 inner
fraction bits, except three residual registers of 42 bits, which can share
the column registers (below).

Where release 2.2's power came from
-----------------------------------

The clock power of runs 51 and 52 at ss in the full-load window was summed by
the nearest clock gate above each buffer and register:

.. list-table::
   :header-rows: 1

   * - clock cells
     - run 51
     - run 52
   * - registers behind the ranging gate with no gate of their own
     - 219, 0.626 mW
     - 383, 1.131 mW
   * - buffers below the ranging gate
     - 376, 3.661 mW
     - 523, 4.560 mW
   * - the filter's gates
     - 289, 0.518 mW
     - 333, 0.596 mW
   * - the filter's registers
     - 2,250, 0.047 mW
     - 2,576, 0.054 mW

The 164 new registers in the first row are the front end's epoch-start
registers: the carrier frequency (32) and shift (4), and each replica's rate
(32), code selection (11) and replica phase (21). Release 2.1's netlist, and
the netlist of the slew fix alone, gated them. Synthesis of release 2.2 left
them without a gate by its own cost estimate (256 bits without a gate in
small sets, against 92), so they and their buffers took every edge of the
ranging clock. The filter's own share of the rise is about 0.09 mW.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - effect
     - commits
   * - synthesis weighs every enable for a gate, however few bits share it
     - the epoch-start registers are gated again; 81 bits without a gate in
       small sets; area 2,482 um2 less
     - 312232b, 6b0348c
   * - each gain's residual replaces the column g_a in its register, one cycle
       after the issue of K_a g_a, the last product that reads it
     - 126 registers fewer, area 3,250 um2 less; the arithmetic and the cycle
       counts are unchanged
     - 22c45e2
   * - the floorplan sizes the core for the netlist at 45% after the macro
       edges' grid alignment, keeps the die at exactly 1.5:1, puts the spares
       on top of the 45%, and takes a 10 um core margin instead of 15 um
     - die 2,001.80 by 1,334.54 um
     - a98ff5a

The new netlist has 33,162 cells and 1,899,664.7 um2 (436,773 um2 of standard
cells at scan size, against 452,161 um2 with run 52's spare reserve).

``make kalman-unit`` compares the filter unit with the model over 20,000
random runs: 0 differences, longest runs 289 and 382 cycles, as in release
2.2. A fresh reading of the change (row RV8 of the design review) found that
those runs never abort an update, reset the core inside a run or start a run
in the first idle cycle after a solution. The comparison now adds 10,000 such
runs (1,840 aborted updates, 1,494 resets inside a run, 3,265 back-to-back
starts), with 0 differences in 30,000, and three bad filters that pass the
random runs fail the added ones (``make kalman-unit-cases``). The slew, filter and load gap runs (``make slew-filter``) and the locked
bench (18 of 18) pass.

Outline
-------

The old floorplan script sized the core for the netlist plus a 2.0% spare
reserve at 45%, and then moved the core's bottom up by up to eight rows and its
top up by up to four rows to put the macro edges about 0.8 um above a
global-route grid line. On run 52 the bottom margin was 24.48 um, and the
placed rows held the netlist at 45.6% (46.5% with the spares). The margin
alone could not fix it. With that script and the gating fix, trial floorplans
at margins of 8, 7 and 6 um gave:

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - die
     - result
   * - 57
     - 8 um
     - 2,005.78 by 1,343.52 um, 2,694,806 um2, 1.493:1
     - over the goal; stopped at placement, spares 2.05% against the 2.0%
       reserve
   * - 58
     - 7 um
     - 2,003.40 by 1,342.52 um, 2,689,605 um2, 1.492:1
     - within the goal by 395 um2; stopped at placement like run 57
   * - 59
     - 6 um
     - 2,001.02 by 1,341.52 um, 2,684,408 um2, 1.492:1
     - routed

The top row search went past the outline's height, so the die was up to
7.5 um taller than 1.5:1 gives. The new script keeps the die at 1.5:1, picks
the top row from the five below the margin, and widens the core a site at a
time until the rows between the aligned edges hold the netlist at 45%. That
is the plan's starting utilization: the synthesized netlist, scan flops and
taps, over the free core area. The spares are not part of the netlist and go
on top of it. A model of the new script in Python, which gives run 56's die
exactly, sizes release 2.3's netlist (436,773 um2) as follows. With the 2.0%
spare reserve in the sizing, margins of 10, 6 and 5 um give 2,712,152,
2,691,538 and 2,685,159 um2, so only 5 um or less fits. Without the reserve,
15 and 12 um give 2,736,782 and 2,723,735 um2, and 10 um gives 2,671,482 um2.
The die crosses the goal at about 440,900 um2 of cells, 0.94% above this
netlist, and an aligned top row comes only every fifth row, so the sized
utilization steps between about 43.8% and 45% with the netlist's size. The margin holds no rows, and the macro pins that face outwards
(port 1 ties and the control pins at a row's end) are routed through it on
run 56 with no DRC, antenna or open-pin fault. The pin nets use it too: in run
56's final DEF, 92 nets run more than 2 um along the margin (a count of the
routed segments outside the core box, made for this record and not kept as a
check), most of them AHB and ADC pin nets.

Run 56:

::

    Floorplan: standard cells 436773 um2 at scan size, macros with halos 1590241 um2
    Floorplan: free area 1007383 um2 for 45% with taps, 1007821 um2 in the core
    Floorplan: die 0.00 0.00 2001.80 1334.54, core 10.12 10.88 1991.80 1321.92
    PASS  core margin: west, south, east, north 10.12 10.88 10.00 12.62 um
    PASS  utilization: 45.6% from synthesis, scan and taps over the free core area of 1005529 um2; 46.4% with the 8295 um2 of spares and 49.5% with the 30464 um2 that placement added

The check counts cells at their placed sizes, and repair's upsizing of cells
that keep their synthesized names (about 4,900 um2) gives 45.6% where the script
sized 45.0%; at synthesized sizes the rows hold about 45.1%. The 51 spare clusters
take 1.66% of the cells (``make spares``), and flow/spares.tcl now stops the
flow above 2.2%, since 51 to 56 clusters have been seen on these floorplans.
``make final`` with 8 threads and with 6 threads gave the same routed DEF.

Power
-----

.. list-table:: standard-cell power at ss, full-load window (``make idle-power`` and ``make power-breakdown``)
   :header-rows: 1

   * - layout
     - full load
     - clock tree
     - sequential
     - idle
   * - release 2.1 (run 51)
     - 16.147 mW
     - 6.601 mW
     - 4.912 mW
     - 1.552 mW
   * - release 2.2 (run 52)
     - 17.556 mW
     - 7.567 mW
     - 5.450 mW
     - 1.654 mW
   * - release 2.3 (run 56)
     - 16.348 mW
     - 6.923 mW
     - 4.872 mW
     - 1.726 mW

Full load is within release 1.5's 17.259 mW and still over the aim of
15.9 mW. Idle power is 10.6% of full load (bound 15%) and 1.726 mW (bound
2.0 mW); the extra inferred gates sit on the free clock's tree too. The
clock tree is still 0.32 mW over run 51's, with 743 gates against 714.

Sign-off and own checks
-----------------------

``signoff run signoff/twtt.toml --record`` on run 56, with the die row taken
out of ``signoff/pending``:

::

    PASS  slack        45 of 45 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS twtt: 30 passed; not applicable: frozen, levels, faults, record

The goals give the die 2.6715e+06 um2 (at most 2.69e+06), the workload's
solution 726 cycles after the epoch end (at most 2,000), power 48.918 mW at tt
(at most 55, SRAMs by estimate) and IR drop 0.112%. Setup is +0.975 ns at ss
in func, on the path from core_rst_n to mod_chip, 0.025 ns under the release's
aim of +1.0 ns; register paths have +1.125 ns. Hold is +0.082 ns at ff. The
bench passes 18 of 18 runs, gate-level simulation 24 of 24, coverage 99.5% of
lines and 98.6% of branches, and the mutants 28 of 30 and 18 of 20 with the
same survivors as release 2.2.

``make own-checks`` on run 56 passed every check, with two aims missed
(insertion 3.195 ns against 3.0 ns, full load 16.348 mW against 15.9 mW):
spares (51 clusters, reach 109.5 um), unloaded cells, lane spread (0.127 ns at
worst), clock tree (skew 0.315 ns), gated share (99.0%), idle power (10.6%),
SRAM slew (0.118 ns), SRAM edges, scan shift (chains of 1,427 x 5, 1,423, 96
and 400), xcheck, gate probe, boundary model (5.2 ps at worst), reset phase
(2,450 trials, shortest pulse 5.848 ns), reset pin paths (5.101, 5.348 and
5.511 ns), macro gate reach, reset bus in RTL and at gate level, the slew,
filter and load gap runs, and the filter unit against the model. ``make
capture-faults`` detected 128 of 128 faults, ``make
review-stopped-clock-reset`` passed 24 of 24 trials, and ``make detours``
found 89 signal and 16 clock nets over twice their pins' half perimeter.

A first ``make check-scripts`` on run 56 passed 45 of 46: the one-stage reset
case's edit no longer matched run 56's netlist, whose repair put a buffer in
front of the clocked reset's term, so the case failed for that reason. The case
was pointed at the new term (242e027), and ``make reset-phase-cases`` then
passed. The scan shift and capture fault bad inputs were given run 56's chain
lengths first.

A clean clone of commit 6a4ea28, with an empty build folder and an empty HOME,
rebuilt run 56's routed DEF byte for byte. Its ``make signoff`` gave SIGNOFF
PASS (30 checks passed, record 20 of 20) and passed every own check with the
same figures, in 58 minutes. ``.ci/run`` passed its 7 steps on a clean clone of
the same commit with an empty HOME (12 minutes beside the other runs), and
``make check-scripts`` passed 46 of 46 there, among them the one-stage reset
case and the filter unit's three bad filters.

After the release: the filter_wide case
---------------------------------------

The case ``filter_wide`` (``tests/cases/README.rst``, commit 5fbd1b3) starts
from ``KF_P0`` 0x7FFF_FFFF with large process noise, and each of the six
covariance registers starts two or more of its runs outside -2^30 to 2^30 - 1,
where bit 38 of its 40-bit word differs from its sign bit. The bench compares
every filter register with the model after each epoch. Each of the fifteen
sign extensions of a covariance word in ``rtl/kalman.sv`` (nine adder terms,
six multiply-accumulate addends) was changed from bit 39 to bit 38 one at a
time, and the RTL bench was run on each: all fifteen fail in ``filter_wide``.
Of the bench's other runs and cases, only ``partner_reach,idle_gate`` fails,
and on one of them alone (``cov_hh`` in the row-h term). The one on ``cov_rr``
in the row-r term fails at the filter registers after epoch 2; ``make
slew-filter`` (its filter_p0 run) and ``make kalman-unit`` also fail on it,
and neither is part of ``make ci``. The bench's 12 runs took 69 to 75 s in
all, against 40 s in the sign-off command's help, which the bench exceeded
without this case too.

Run 56 was rebuilt from commit 5fbd1b3 in an empty build folder; ``make
update-views`` left every committed view unchanged. ``signoff
run signoff/twtt.toml --record`` on it gave SIGNOFF PASS with 30 checks
passed, coverage 99.5% of lines and 98.6% of branches, mutants 28 of 30 and
18 of 20 with the same four survivors, and ``runs/signoff.csv`` unchanged.
A clean clone of commit 01f48f6, with an empty build folder and an empty HOME,
rebuilt the same routed DEF byte for byte; its ``make signoff`` gave SIGNOFF
PASS (30 checks passed, record 20 of 20) and passed every own check with
run 56's figures, in 56 minutes, with the two aims missed as before
(insertion 3.195 ns, full load 16.348 mW). ``.ci/run`` on a clean clone of
commit 8443f0f, which differs from 01f48f6 in documents alone, passed its 7
steps in 9 minutes with an empty HOME. ``make check-scripts`` was not run
again: no check script changed.

What was not checked
--------------------

- ``make formal`` was not run again: the units its proofs cover did not
  change.
- The layout of release 2.3 was not read by a fresh reviewer, only its logs
  and the changes that made it (rows RV1 to RV11).
- No margin between 10 and 15 um was laid out, and no layout with the new
  floorplan script other than run 56 was made.
- The residual's sharing of the column register has no proof; it rests on the
  reading of the sequencing and on the filter unit's comparison with the
  model.
- The SRAM figures (paths, macro power, IR drop) rest on typical-only views
  and are estimates.
