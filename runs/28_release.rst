Release 2.2: the slew across a ranging stop, the filter's covariance and the time update after a load
======================================================================================================

Release 2.2 of ``twtt`` is laid out in all layers from ``rtl/`` in run 52,
from commit 010f87e. It is a functional revision of release 2.1 (run 51). It
mends three faults that release 2.1 shows at its ports and corrects one
comment. Every change goes into one new layout, followed by sign-off. The
floorplan script sizes the die for 45% starting utilization as before, and the
filter's larger netlist makes it 2.1% larger than release 2.1's and 1.7% over
the outline goal that the frozen RTL set, so release 2.2 is not signed off (see `Outline`_). No tag
marks the release.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - fault at the ports
     - cause
     - fix
     - commits
   * - A slew written in the last calibration epoch before ranging stops
       (lb_adc_en falling at the epoch's end) was lost (k of 5 to 20) or held
       the restarted replica for part of its length (k of 7,000 to 8,000)
     - ``code_replica`` started a pending slew at every epoch start with
       ``active | start``. At the epoch start at which ranging went off,
       ``active`` (the front end's code_run) was still set for that one
       cycle, so the slew started on a replica that returned to its reset
       state in the next cycle. Its count then ran down only on the ranging
       clock's later edges and held the restarted replica
     - both replicas take cfg_ranging: a slew starts only at an epoch start
       at which ranging is on, and the count is cleared in every cycle with
       ranging off
     - 689175c
   * - With ``KF_P0`` large against ``KF_R_*`` (from about 2^15 times) the
       variances turned negative and the state diverged (``KF_P_OO``
       -261,309 after 40 epochs at ``KF_P0`` 0x2000_0000)
     - the update P_ab - rnd(K_a g_b) carried the gain's rounding, up to
       2^-17 g, against posterior variances near R, and the saturated 32-bit
       column corrupted the update near ``KF_P0`` = 2^31
     - the Joseph form with 6 LSB of loading and the covariance kept with 8
       further fraction bits (below)
     - 79dc399, 4cec108
   * - The first run after a load added one epoch of process noise whatever
       the idle epochs between
     - ``fresh`` was set again at the loading run's finish, so the next run
       took g = 1
     - ``fresh`` is set by core reset only; the gap counts from the loading
       run, whose epoch ``KF_EPOCH`` holds
     - 79dc399
   * - (comment) ``adc_capture`` called the over-range lane unread
     - the front end blanks a flagged word
     - comment corrected; the netlist does not change
     - 68741c3

The locked testbench, copied from its lock (ee99782), now expects three time
updates in its idle_gate run, and passes 18 of 18 runs on release 2.2's RTL.

Tests at the ports
~~~~~~~~~~~~~~~~~~

``tb/slew_filter_tb.sv`` (``make slew-filter``) was written from the
interface and the plan, not from the RTL. Its three runs fail on release
2.1's RTL and pass on release 2.2's:

.. list-table::
   :header-rows: 1

   * - run
     - release 2.1, first failing line
     - release 2.2
   * - ``slew_restart`` (12 trials, 32 and 64 taps)
     - ``trial 3: RX_REP 0x000000 (0.00 samples) after epoch 6, expected 5
       samples``; k = 7,400 with W = 3,800 kept 2,952 samples
     - every trial gives exactly k
   * - ``filter_p0`` (``KF_P0`` 0x1000_0000 to 0x7FFF_FFFF, and 0x7FFF_FFFF
       with ``KF_R_*`` 0x100)
     - ``trial 1: KF_P_OO reads -17 after the run of epoch 10, below 0``; 51
       negative readings in that trial
     - every variance 0 or more after every run, states 1.2 to 3.5 samples
       from the truth after 40 epochs (bar 8)
   * - ``load_gap`` (k = 1 to 3 idle epochs)
     - ``KF_P_OO 0x01030000 after 1 idle epochs is p0 + 1.00 q, expected p0
       + 2 q``
     - p0 + (k + 1) q

The filter's arithmetic
-----------------------

Three ways were tried in the reference model on the update sequence of the
failing case (every third epoch a calibration epoch, every run taking the
newest partner block's pair, noise-free measurements), against the same
sequence in exact rational arithmetic:

.. list-table::
   :header-rows: 1

   * - arithmetic
     - result
   * - release 2.1 (16 gain fraction bits, saturated column)
     - variances negative from ``KF_P0`` 0x2000_0000 at ``KF_R`` 0x4000
   * - Joseph form P - K g' - g K' + S K K' at the registers' LSB, with the
       residual d = g - rnd(S K) and 6 LSB added to each variance
     - P stays positive semidefinite for every ``KF_P0`` and ``KF_R_*``, but
       with ``KF_R_*`` of 1 to 4 the loading is as large as R, and the state
       ended up to 964 samples from where exact arithmetic puts it
   * - the same with the covariance, column, S and residual carried 8
       fraction bits below the registers' LSB (40, 42, 44 and 42 bits)
     - over ``KF_R_*`` from 1 to 2^20 and ``KF_P0`` from 2^16 to
       0x7FFF_FFFF, the state ends within 4.1 samples of exact arithmetic,
       and within 8 samples of the truth wherever exact arithmetic reaches it

The third is built. Each of the six terms K_a g_b + K_b d_a is off by less
than 2 inner LSBs, so by Gershgorin's theorem 6 inner LSBs on each variance
keep P positive semidefinite for register values of 0 or more, and S stays at
least 2^8 R. The plan's Filter arithmetic section gives the derivation. With
``KF_R_*`` under about 2^4 and a process noise large against it, the same
sequence in exact arithmetic also ends far from the truth (1,783 samples at
``KF_R`` 1, ``KF_Q`` 64 and ``KF_P0`` 0x7FFF_FFFF), because a reused pair's
innovation is taken against a stored prediction. That is a property of the
update sequence, which this release keeps, not of its arithmetic.

The checks of the arithmetic:

- the model's tests (``make ci``'s model step): a positive semidefinite P
  over ``KF_R_*`` from 1 to 2^30 and ``KF_P0`` from 1 to 0x7FFF_FFFF, which
  fails without the loading; convergence within 8 samples at ``KF_R``
  0x4000; and the fixed-point filter within 5 samples of exact arithmetic
  (2.69 at most) over ``KF_R_*`` of 1 to 0x4000;
- ``make kalman-unit``: the filter unit against the model over 20,000 random
  runs, with 0 differences (36,153 with the loading taken out of the
  multiply-accumulate unit's rounding constant, and the run with one
  expectation off by one is reported by ``make kalman-unit-cases``);
- the generated cases filter, partner_reach and slew_cross, written again by
  ``python3 -m model.generate``, which the locked bench runs.

A run with a channel and a partner update takes 289 cycles at g of 0 or 1
and 382 at a larger g (271 and 364 in release 2.1), within the plan's 400.
The workload's solution comes 726 cycles after the epoch end (716).

Review
------

A fresh reading of the plan's changed parts, with only the statement of work
and the plan, gave rows RS29 to RS35 (``doc/design_review.rst``): two medium
and five low, all answered in the documents. The reader's integer model of
the update found no P that was not positive semidefinite below the saturation
limit with register values of 0 or more. Negative ``KF_P0``, ``KF_Q_*`` and
``KF_R_*`` are outside the filter's range, which the interface now says
(RS29). The RTL, tests and layout were not read by a fresh reader.

The interface, plan and integration notes also got the corrections of their
false or ambiguous sentences (HRDATA, the transfers answered at once, the
over-range bit, lb_adc_en's last cycle, ``CODE_SEL`` at a wrap, hclk's range,
slews across a ranging stop, ``EPOCH_INVALID``'s enable and the occupancy of a
late ranging start).

Layout
------

Run 52 is built by ``make final`` from commit 010f87e. The only flow change
is in ``flow/spares.tcl``. On run 53, the first layout of the release's RTL
(from 4cec108), a tie cell of
``u_hist.u_hist_rx1`` at the east channel's lower corner lay 110.5 um from the
nearest spare cluster, beyond the 110 um that ``make spares`` holds. The
channel is 88 um wide, and two clusters along its axis leave its far corners
out of reach. The clusters along a channel are now counted from
sqrt(reach^2 - half width^2), which gives that channel three (53 clusters in
all). The farthest cell is then 109.8 um away. The layout does not depend on
the thread count: ``make final`` with 6 and with 8 threads gave the same DEF.
Runs 53 to 55 end at the route, and the run table gives the flow's own timing
report for them, without sign-off's derates.

Outline
~~~~~~~

The filter adds 23,641 um2 (5.5%) of standard cells at scan size (452,161
against 428,520 um2), and the floorplan, which sizes the core for 45% starting
utilization as the specification asks, gives a die of 2,025.20 by 1,350.52 um
(2,735,073 um2) against release 2.1's 2,004.50 by 1,336.92 um. That is over
the goal of 2,690,000 um2 that the locked limits set from the frozen RTL's
outline, and sign-off fails that one goal. The frozen outline would hold this
netlist only at about 49% starting utilization, outside the specification's
45% and ``make check-floorplan``'s band of 44 to 46.5%, or with a core margin
under the floorplan's 15 um. The goal rests on the frozen RTL's netlist and no
longer states the specification's outline for this RTL, so it stands open in
``signoff/pending``.

Power
~~~~~

Full-load standard-cell power rose from 16.147 mW to 17.556 mW at ss, over
the aim of 15.9 mW and over release 1.5's 17.259 mW. The changes were laid
out one by one from their commits (runs 55 and 54), and run 51 again from
140f7ce, which gave its 16.147 mW again, each measured by
``make idle-power`` and ``make power-breakdown`` (ss, load window):

.. list-table::
   :header-rows: 1

   * - layout
     - full load
     - clock tree
     - u_kalman
     - synthesized cells
   * - release 2.1 (run 51)
     - 16.147 mW
     - 6.601 mW
     - 0.763 mW
     - 31,382
   * - with the slew fix alone (689175c, run 55)
     - 16.253 mW
     - 6.562 mW
     - 0.763 mW
     - 32,558
   * - with the Joseph form at the registers' LSB (79dc399, run 54)
     - 16.667 mW
     - 7.104 mW
     - 0.807 mW
     - 33,882
   * - release 2.2 (run 52)
     - 17.556 mW
     - 7.567 mW
     - 0.855 mW
     - 35,185

Most of the rise, 0.97 mW, is in the clock tree, which drives the filter's
new clock gates and registers (737 gates against 714, 2,474 clock cells
against 2,305), while the filter itself runs only in about 300 cycles of an
epoch's 8,184 and adds 0.09 mW. The front end's share moves by up to 0.25 mW
from layout to layout with the same RTL around it (2.083, 2.129, 1.928 and
2.334 mW in the four rows). No attempt was made to take the power
back, because that would change the clocking, which this release leaves as it
is.

Sign-off and own checks
-----------------------

``signoff run signoff/twtt.toml --record`` on run 52, before the die row was
added to ``signoff/pending``:

::

    PASS  slack        ... setup +1.0488 ns (func, ss), hold +0.11721 ns (ff)
    PASS  mutants      2 of 2 items passed, 823 s
    PASS  drc          3 of 3 items passed, 1173 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 2.7351e+06 (at most 2.69e+06)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL twtt (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

Every other check passed, among them bench (18 of 18), gatesim (24 of 24),
equiv, rtl, crossings, power (50.30 mW at tt), ir (0.124%), lvs, antenna and
electrical. With the die row in ``signoff/pending`` the same run ends
SIGNOFF OPEN. The mutants check caught 28 of 30 and 18 of 20 with the bus
edges bench (27 and 17 with the locked bench alone). Its draw now includes
the calibration schedule's period test stuck true (mutant 111), a
long-counter survivor whose first wrong calibration epoch comes 65,535
epochs after reset (``runs/14_closure.rst``).

``make own-checks`` on run 52 passed every check: spares, unloaded cells,
lane spread (0.105 ns at worst), clock tree (insertion 3.220 ns, skew
0.262 ns; the aim of 3.0 ns missed), gated share (99.0%), idle power (9.4%;
the full-load aim missed), SRAM slew (0.118 ns), SRAM edges, scan shift,
xcheck, gate probe, boundary model (6.5 ps at worst), reset phase (2,450
trials), reset pin paths (5.340 to 5.407 ns), macro gate reach, reset bus in
RTL and at gate level with SDF, the slew, filter and load gap runs, and the
filter unit against the model. ``make capture-faults`` detected 128 of 128
faults and ``make review-stopped-clock-reset`` passed 24 of 24 trials. ``make
check-scripts`` passed 46 of 46, among them the slew restart run on its bad
input and the filter comparison's expectation off by one. The scan shift and
capture fault bad inputs were given run 52's chain lengths first, since each
stands for one chain one flop short.

A clean clone of commit 1232988, with an empty build folder and an empty
HOME, rebuilt run 52's routed DEF byte for byte. There ``make signoff`` ran
sign-off, which gave SIGNOFF OPEN (29 checks passed, record 20 of 20, the die
goal open), and the own checks, which all passed with the same figures, and
then failed as it must while sign-off does not pass (56 minutes, beside a
``make check-scripts`` run). ``signoff lock`` passes. ``.ci/run`` passed its
7 steps in 8 minutes on a clean clone of 162acbc, with an empty HOME.

What was not checked
--------------------

- The RTL, the tests and the layout of release 2.2 were not read by a fresh
  reviewer, only the plan's changed parts.
- Only the slew restart run of ``tb/slew_filter_tb.sv`` has a committed bad
  input (``tests/cases/slew_filter``). The filter and load gap runs were seen
  to fail on release 2.1's RTL, which is not kept as a bad input.
- The filter's convergence is shown in the model over the cases of its tests
  and at the ports over five trials; the positive semidefinite argument is
  for register values of 0 or more, away from the saturation limit.
- ``make formal`` was not run again: the units that its proofs cover (the
  tap, the discriminator and the reset synchronizers) did not change.
- The SRAM figures (paths, macro power, IR drop) rest on typical-only views
  and are estimates.
