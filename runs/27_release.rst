Release 2.1: the core reset's open findings closed, and the reset paths timed by the flow
=========================================================================================

Release 2.1 of ``twtt`` is laid out in all layers from ``rtl/`` in run 51,
from commit c8e9071. It is a functional revision of release 2.0 (commit
f2b23c2, run 46). It closes the core reset findings that release 2.0 left
open (review rows RS2, RS7 and RS9), and the flow now times the reset paths
that release 2.0 built by hand (RS14, RS21). The function at the ports changes
only where the interface gives the outcome of a core reset: the AHB slave
answers ERROR from core_rst_n's fall, with core_clk running or not, and a
reset that no core_clk edge sees now clears the block. No tag marks the
release.

RTL and interface changes
-------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commits
   * - ``core_reset`` gets ``hold``, a register with no reset fed by
       ``stage2 | (~srst_n & ~assert1)``. The released term
       ``stage2 & hold`` gives core_arst_n and feeds the clocked reset, so a
       reset that no edge saw keeps every core reset asserted until the
       clocked reset has been low for an edge
     - row RS2: such a reset left the 30 registers on the gate reset as they
       were
     - 659a2d4, d9cafd1
   * - hold takes the clocked reset only once assert1 is low too
     - row RS23: from a power-up state with srst_n low and assert1 high, hold
       fell as stage2 rose and released core_arst_n for a moment
     - 3c4c68d
   * - a reset synchronizer in hclk (``u_bridge.u_arst_sync``), cleared by
       core_arst_n, ANDed after the last stages with the clocked reset's
       synchronizer into the slave's core-ready term
     - row RS9: the slave accepted transfers for about three core and three
       hclk cycles after core_rst_n fell, and always with core_clk stopped
     - 659a2d4, 687d99a
   * - the slave lets the asynchronous term reach one state bit in each state
       (hresp when an address phase ends, req in DATA), and every other step
       waits for ``ready_last``, which holds it for a cycle. Write data is
       captured in every DATA cycle
     - RS9: the term falls between hclk edges, and in release 2.0's steps a
       mix of old and new state bits could give hresp with req, or ERROR2
       without ERROR1
     - 659a2d4
   * - the interface: a reset that no edge sees clears the block and the first
       epoch starts in the fourth cycle; every transfer whose address phase
       ends after core_rst_n falls is answered ERROR and performs nothing;
       when HRDATA may change
     - RS2, RS9, and the bus edges bench
     - c3d91dd, 1b0136d, 88c6777

The hclk synchronizer was first cleared by core_rst_n itself. In a trial with
core_clk stopped through the reset, a write taken after that synchronizer's
release was answered ERROR but still written in 13 of 20 trials, because the
core had not yet been reset. Cleared by core_arst_n, it still falls as
core_rst_n falls and stays low until the core has been reset. hold was first
cleared by core_rst_n, and sign-off's crossings check refused it as a first
stage that feeds more than one register. The review reading's form of the RS23
fix, ``hold & stage1`` in hold's term, was refused for the same reason
(stage1 then feeds two registers).

Gate-level simulation
---------------------

Release 2.0 dropped two reset changes because sign-off's gate-level
simulation failed the locked bench's scan-mode core reset on both netlists
(the bench never saw an epoch start), where the RTL passed: a copy of the
clocked reset register for the gate reset (d4155d1) and a first stage held
from the second (7c231d5). Both were reproduced and traced to the simulator
that sign-off uses for gate level, not to the design. The locked bench drives
core_rst_n and scan_mode from tasks inside a class. The simulator computes a
combinational node whose only inputs are such class-written variables once,
at time zero, and never again. In d4155d1 synthesis made a cell of its own
for ``~core_rst_n & scan_mode``, and the simulator reused that node inside
the asynchronous reset's scan mux. In 7c231d5 the simulator itself factored
``core_rst_n & scan_mode`` out of the two scan muxes into a variable of its
own. In both, the asynchronous and gate resets never followed core_rst_n in
scan mode, so the epoch timer was never reset. The evidence:

- a probe of the d4155d1 routed netlist, built as sign-off builds it, printed
  the node at 0 with core_rst_n low and scan_mode high at all 16 reset edges;
- in the generated model that node is assigned only in the settle code and
  read at run time, and a scan of the generated models finds exactly that
  node in both netlists of d4155d1 and in 7c231d5, and none in release 2.0
  or 2.1;
- a minimal case shows the node stuck with the writes in a class and a
  shared node, and correct with the writes from a module task or without
  the shared node;
- the same d4155d1 netlist passes the scan-mode test in the project's
  four-state simulator.

Release 2.1 has no such node: sign-off's gate-level simulation passes 24 of
24 on both netlists of run 51. The same cause can return whenever synthesis
or the simulator shares a term made only of bench-driven inputs, so a
failure of that one test in gate level is read against this first.

The clocked reset's third-edge assertion is now run at gate level (row RS7).
``make reset-phase`` has two more sweeps that force assert1's output high or
low at the edge whose timing check its falling input violates, 12 trials each
at ss and ff, and check that srst_n falls at the second or first edge after
it, as forced, beside the existing findings. The new bad input
(``tests/cases/reset_phase/one_stage_assert.sed``, srst_n sampling stage2
without assert1) fails the forced-high sweep on the clocked reset's edge
alone.

Flow changes
------------

- The functional constraints turn on the timer's clear and preset arcs, and
  every stage of the flow times with them (``flow/reset_arcs.tcl``). The
  asynchronous resets' 12 ns bound now ends at the clears they reach;
  core_rst_n is bounded to lb_adc_en, mod_epoch and mod_chip (6.5 ns at the
  pin after the 5.5 ns output delay) and to the three gate enables. The
  clocked reset's way through the gate reset into the enables is an ordinary
  core_clk path.
- Two false paths inside one clock, each proved by ``make
  formal-reset-stage2``: a reset synchronizer's second stage falling at its
  own edge, and ``hold`` falling at its own edge, each only through the
  clears of registers of its own clock. Without the second, hold's impossible
  fall was the block's worst path (+1.329 ns on run 48) and gave the models a
  6.639 ns clock-to-output arc to lb_adc_en, which failed ``make
  boundary-model``. Without a limit to their own clock, sign-off's
  constrained check failed on run 49, because the core reset's way into the
  hclk reset synchronizer had lost the crossings' bound. Limited by ``-to``
  the clock's registers and outputs (run 50), the exception stays pending
  until an endpoint, and the timing models, which follow arrivals to the
  outputs, carried the falls to lb_adc_en (7.412 against 4.885 ns) and
  scan_out[7], so ``make boundary-model`` failed again. Ending them at the
  clears (run 51) passes both.
- ``flow/pin_resets.tcl`` and ``flow/gate_reset_branch.tcl``, their settings
  and their dont_touch are gone. No run showed a reason to keep either. The
  registers of lb_adc_en and mod_chip stay where timing-driven placement puts
  them, near the core reset tree: beside their pins, lb_adc_en took 6.02 ns
  and mod_chip 5.64 ns on trial layouts.
- ``flow/grt_post.tcl`` repairs setup once more on the final global routes,
  after the pads and hold buffers, which had taken a reset path from +1.13 to
  +0.19 ns on the first trial.
- The long detour: see below.
- Row RS20: the pad passes find a gate on a large gate's driver through its
  pads, so a later pass revises it like any other leaf.

The floorplan rules, pin sides, grid, trunk and the 51 spare clusters are
release 2.0's. The die follows the netlist's area at 45% utilization and the
pins are placed by the same queries, so both moved a little (see the
integration notes).

The long detour
---------------

On run 46, net9032, a slew repair buffer's net with an antenna diode on it,
ran 1,876 um on met5 along the north edge for pins within a 110 um box. The
global route log and the layout show the cause. In the first slew repair
pass, antenna repair put a repeater and a diode on net ``_16056_`` (into
``u_bridge.rdata_hold[30]``) and rerouted it on met1 to met3. After each
repair the global router reroutes only the changed nets against every other
route, and the mouth of channel C, at the lower left corner of u_tab_rx, was
full on met2 at the derated capacity, though real tracks remained::

  GRT-9011 Tightest area (1407.6, 910.8) (1435.2, 938.4) um: 121%
  GRT-9010 2118 gcell edges exceed the adjusted capacity by 2405 tracks; all have free tracks

So the net went round u_tab_rx along the die's east and north edges (2,590
um for a 435 um box), and the second slew repair split it into buffered nets
that kept the route. Lowering met2's derate from 0.45 to 0.3 removed it on
release 2.0's placement, but on the first 2.1 layout (run 47) two 2-pin nets
again ran about 1,790 um for boxes of 124 and 198 um by the same way. The
fix is at the cause: ``flow/grt_post.tcl`` now routes every net again before
the last slew repair and after its antenna repair, and met3 is derated by
0.3 as met2. On run 51 no net goes round a macro.

Layouts of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - 47
     - the RS2 and RS9 RTL, the reset arcs in the flow, met2 derated by 0.3,
       RS20
     - setup +1.248 ns, hold +0.081 ns, insertion 3.308 ns, skew 0.324 ns,
       full load 16.649 mW; two detours of about 1,790 um (110 signal nets
       over twice their box)
   * - 48
     - every net rerouted after repair, met3 derated by 0.3, RS23's hold term
     - setup +1.329 ns through hold's fall, 100 detours, no net round a
       macro; ``make boundary-model`` failed on lb_adc_en (RS25)
   * - 49
     - hold's fall untimed
     - sign-off's constrained check failed: no bound from the core reset into
       the hclk reset synchronizer
   * - 50
     - both false paths limited to their own clock's registers and outputs
     - SIGNOFF PASS (30 checks, setup +1.015 ns), but ``make
       boundary-model`` failed on lb_adc_en and scan_out[7]
   * - 51
     - both false paths ended at the clears of their own clock's registers
     - the release

Runs
----

``signoff run signoff/twtt.toml --record`` on run 51 gave SIGNOFF PASS
(30 checks) and wrote ``runs/signoff.csv``::

  PASS  crossings    9 of 9 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed
  SIGNOFF PASS twtt: 30 passed; not applicable: frozen, levels, faults, record

``make own-checks`` on run 51 passed every check and printed the two aims as
missed::

  clock_tree: AIM MISS insertion 3.192 ns over the aim of 3.000 ns
  clock_tree: PASS, insertion 3.192 ns within 3.500 ns, skew 0.300 ns within 0.600 ns
  idle_power: AIM MISS full_load 16.147 mW over the aim of 15.9 mW
  idle_power: PASS, idle power 9.6% of full load at ss_100C_1v60, within 15%
  boundary_model: PASS, 156 group figures within tolerance
  RESET PHASE PASS
  RESET BUS PASS
  RESET BUS GATE PASS

.. list-table:: Figures of releases 2.0 and 2.1 (ss unless named)
   :header-rows: 1

   * - figure
     - target of this release
     - release 2.0 (run 46)
     - release 2.1 (run 51)
   * - setup slack, func / shift
     - at least +1.0 ns (func)
     - +1.217 / +4.816 ns
     - +1.140 / +5.981 ns
   * - hold slack, every corner
     - at least 0
     - +0.090 ns (ff)
     - +0.083 ns (ff)
   * - core_clk insertion / skew
     - 3.35 ns (aim 3.0) / 0.4 ns
     - 3.289 / 0.295 ns
     - 3.192 / 0.300 ns, insertion aim missed
   * - full-load / idle standard-cell power
     - 17.259 mW (aim 15.9) / 2.0 mW and 15%
     - 17.182 / 1.889 mW (11.0%)
     - 16.147 / 1.552 mW (9.6%), aim missed
   * - the same at tt
     - (reported)
     - 21.072 / 1.944 mW (9.2%)
     - 19.831 / 1.538 mW (7.8%)
   * - lane spread, worst port and edge
     - 0.5 ns
     - 0.090 ns
     - 0.114 ns
   * - power over the workload, tt (SRAMs by estimate)
     - goal 55.0 mW
     - 49.90 mW
     - 48.69 mW
   * - static IR drop (estimate)
     - 3%
     - 0.118%
     - 0.113%
   * - die
     - goal 2,690,000 um2
     - 2,005.88 by 1,336.92 um
     - 2,004.50 by 1,336.92 um (2,679,856 um2)
   * - core_rst_n to lb_adc_en, mod_epoch, mod_chip
     - 6.5 ns
     - 3.993, 4.972, 4.630 ns
     - 5.275, 5.023, 5.100 ns
   * - reset paths into the gate enables
     - met at ss and ff
     - at least +2.042 ns at ss and +0.963 ns at ff
     - at least +2.623 ns at ss and +1.119 ns at ff
   * - spares, share of cells
     - 1 to 2%
     - 1.73%
     - 1.72%, reach 107.2 um
   * - logic and clock cells that drive nothing
     - none
     - none
     - none
   * - routed signal nets over twice their pins' half perimeter
     - counted
     - 102, longest 1,876 um for 110 um
     - 94, longest 746 um for 345 um
   * - timing models against the routed netlist
     - 10 ps or 1%
     - 7.8 ps at worst
     - 3.6 ps at worst
   * - placed cells / synthesized cells
     - about 36,000
     - 41,593 / 32,732
     - 40,672 / 31,376
   * - gated flops
     - 85%
     - 99.0%
     - 98.9%
   * - mutants, all / control; coverage
     - 26 of 30 / 14 of 20; 90%
     - 28 of 30 / 18 of 20; 99.5 / 98.5%
     - 28 of 30 / 19 of 20; 99.5 / 98.5%
   * - capture faults on the upper gates' enables
     - 128 of 128
     - 128 of 128
     - 128 of 128
   * - reset phase, ss and ff
     - no enable change in a window
     - none in 2,398 trials
     - none in 2,450 trials, 52 with assert1 forced

The mutant figures of release 2.1 count the bus edges bench
(``tests/extra_bench``), which sign-off runs beside the locked bench. It
catches the two survivors that the hclk reset synchronizer left to the locked
bench: the clocked reset's synchronizer output stuck at 1 (a transfer at the
second hclk edge after the release answered OKAY) and the read-data capture
held open (HRDATA changing before a response). Sign-off does not count that
bench at a release. The survivors are the receive slew write stuck at 1 (only
power changes; ``make gate-probe`` catches it), the loopback replica phase
without reset (reloaded at every ranging start before it is read) and the
discriminator's table-read tag bit (proved invisible at the ports by ``make
formal-discriminator``).

Worst path of each group (``make worst-paths`` on run 51, func, setup at ss
and hold at ff, without sign-off's derates):

.. list-table::
   :header-rows: 1

   * - group
     - setup, ss
     - hold, ff
     - worst hold path
   * - core_clk register to register
     - +1.159 ns
     - +0.085 ns
     - a tap's low_i[6] to its idle_i[2] (scan input)
   * - core_clk reset recovery and removal
     - +5.886 ns
     - +0.249 ns
     - u_core_rst.srst_n to u_epoch.lb_adc_request's clear
   * - SRAM read / write
     - +4.452 / +8.763 ns
     - +6.162 / +0.355 ns
     - u_hist.u_tab_tx.wdata_q[28] to its macro's din0[28]
   * - ADC capture, rx / lb
     - +5.373 / +5.296 ns
     - +0.779 / +0.803 ns
     - rx_q[5] and lb_q[2] to their lane flops
   * - hclk register to register
     - +15.748 ns
     - +0.185 ns
     - u_bridge.u_irq_sync.stage1 to its q
   * - crossings (bounded), four directions
     - +3.107 to +10.339 ns
     - (none timed)
     -
   * - modulator outputs
     - +1.225 ns (core_rst_n to lb_adc_en)
     - +0.345 ns
     - u_epoch.mod_epoch to its pin
   * - pps input
     - +4.740 ns
     - +0.253 ns
     - pps_in to u_epoch.pps_sample
   * - AHB inputs / outputs
     - +7.429 / +8.645 ns
     - +0.131 / +0.264 ns
     - haddr[7] in, hrdata[8] out
   * - scan inputs / outputs
     - +5.860 / +6.724 ns
     - +0.137 / +0.377 ns
     - scan_in[2] in, scan_out[0] out
   * - ranging gate, event gate, count gate enables
     - +4.142, +4.199, +6.510 ns
     - +1.589, +0.862, +0.498 ns
     - u_epoch.cycle_low[1] to the count gate
   * - gate reset pins
     - +8.895 ns
     - +0.249 ns
     - u_core_rst.srst_n to u_epoch.lb_adc_request's clear

The worst crossing out of core_clk (+3.107 ns) runs from the clocked reset
register to a loopback buffer entry, through the clears of the buffer's write
side, and the core reset's way into the hclk reset synchronizer keeps
+6.559 ns against its 12 ns bound.

A clean clone of commit f19f66b, with an empty build folder and an empty
HOME, rebuilt run 51's routed DEF byte for byte. There ``make signoff`` gave
SIGNOFF PASS (30 checks, record 20 of 20), passed every own check and exited
0 in 33 minutes, and ``signoff run signoff/twtt.toml --release`` gave SIGNOFF
PASS in 13 minutes. ``.ci/run`` passed its 7 steps in 7 minutes on a clean
clone of 5fb102a. ``make formal`` passed (the split tap, the discriminator's
ten tasks and the six tasks of ``formal-reset-stage2``). ``make
check-scripts`` first gave 41 of 42: the reset phase check's one-stage bad
input still named release 2.0's form of the clocked reset's gate, so it
changed nothing in the 2.1 netlist. With the 2.1 form added (1a8247d) the
case fails on the clocked reset's edge alone, as it must, and ``make
check-scripts`` passes 42 of 42.

A later clean clone of f7fe58a, with an empty build folder and an empty HOME,
gave the same result: ``make signoff`` exited 0 with SIGNOFF PASS (30 checks,
record 20 of 20) and every own check passed in 34 minutes, with insertion
3.192 ns and full load 16.147 mW as on run 51, and ``make detours`` counted
the same 94 signal nets (120 nets with the 26 clock nets). Its DEF was not
compared byte for byte with run 51's, whose build folder was not kept.

Review
------

One fresh reading of the RTL and flow changes, and of the answers to rows
RS19 and RS21, gave rows RS23 to RS26 in ``doc/design_review.rst``, all low.
RS23 (a power-up glitch of the core reset's release) is fixed in the RTL and
has a bench and a proof. RS24 and RS25 (the false paths inside one clock) are
proved by ``make formal-reset-stage2``. RS26 (documents) is done. The reading
found no fault in the slave's steps, the exceptions' patterns or RS19, and
nothing left of RS21's script.

What was not checked
--------------------

- The reset tests at the ports leave out scan mode, a second core reset
  within three cycles of the first (outside the interface) and an exact step
  of rx_rst_n and lb_rst_n through each phase of their clocks. Their random
  start states run on the RTL only.
- ``make reset-bus-gate`` reports the simulator's timing checks without
  judging them. At ss a core reset changed the enables of two inferred gates
  below the ranging gate inside their latch window, and rx_rst_n the enable
  of the receive buffer's write-side gate (review rows RS27 and RS28, not
  changed).
- The proofs are two-state and on the RTL. Which clear each proved register
  takes in the netlist is read, not proved.
- The split tap's proof (``make formal-corr-tap``) declares its solver clock
  so that the attribute is lost when the harness is read, so its clock and
  start-up assumption are freer than its README says. It passes on that
  looser model and was not rewritten.
- The SRAM figures (paths, macro power, IR drop) rest on typical-only views
  and are estimates.
- The supply current split between the pins in the integration notes is
  release 2.0's, not remeasured.
