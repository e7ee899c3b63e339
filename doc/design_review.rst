Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the statement of work and the plan. Each worked concrete cases
through it and reported only faults that a failing case could show. The plan
was then fixed. A second reading of the plan followed, and its cases are listed
after the first round's. The changes made after that, up to run 17, had a
review of their own, and so did the changes from run 17 to release 1.0 and
the RTL changes of release 1.2. In the tables of failing cases the last column
names the testbench run or layout run that covers each row.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR1
     - high
     - lb_fclk starts with the calibration epoch, so the occupancy was latched
       while the loopback buffer was empty or stale, and the loopback delay
       read 3 to 4 cycles off depending on the restart phase.
     - lb_adc_en is raised a programmable lead (``LB_LEAD``) before each
       calibration epoch; the loopback buffer is held empty in both domains
       between calibration epochs; an epoch whose buffer is not centred at its
       first cycle is invalid.
     - testbench run ``test=lb_restart``
   * - DR2
     - high
     - A slip of a 10 to 50 ppm ADC clock fell in mid-epoch, so half the epoch
       ran one cycle later than the reported occupancy said, an unreported
       6.1 ns.
     - The buffer re-centres only in an epoch's first cycle and latches the
       occupancy in the next. It absorbs 2 entries (244 ppm) within an epoch,
       and leaving 1 to 5 marks the epoch invalid.
     - testbench run ``test=drift``
   * - DR3
     - high
     - The occupancy took no part in the measurement, and a block straddling a
       re-centring moved the peak by up to half a sample.
     - Each epoch's occupancy is kept beside its history, the sum reads each
       epoch shifted by its occupancy difference, and the measured delay
       subtracts the newest occupancy.
     - testbench case ``occupancy``; reference model tests
   * - DR4
     - high
     - hresetn through a reset synchronizer kept the AHB slave in reset for a
       cycle after the fabric released it, so a write in that cycle was
       dropped and answered OKAY.
     - hresetn resets the AHB slave directly and is timed against hclk.
     - testbench runs ``test=resets`` and ``test=reset_min``
   * - DR5
     - medium
     - A sliding 16-epoch sum fed the filter every epoch, so successive
       measurements shared 15 of 16 epochs and the filter's variance was about
       three times too optimistic in standard deviation.
     - The filter runs a time update every epoch and a measurement update only
       for each new, non-overlapping block of N epochs.
     - reference model tests
   * - DR6
     - medium
     - The partner row [1 1 1] and the loopback row [0 0 1] leave offset and
       range inseparable.
     - The partner terminal's measurement of this terminal's code, written
       over AHB with its epoch number, is a third scalar update [-1 1 1].
     - testbench case ``filter``; reference model tests
   * - DR7
     - medium
     - The west history macros faced their port 0 control pins, clk0 among
       them, into the core boundary, and every macro's port 1 ties faced it
       too.
     - The core sits at least 10 um inside the die (15 um until release 2.2)
       with no rows in the margin, and the west history macros are mirrored
       to face channel A (at least 25 um).
     - floorplan check in CI; routed design (run 56: no DRC, LVS or antenna
       fault, no open macro pin)
   * - DR8
     - medium
     - An asynchronous reset reaching an SRAM address register before its chip
       select let the macro write a word at a wrong address.
     - Address, data and mask registers at the macros have no reset, chip
       select and write enable are reset synchronously, and the logic that
       feeds them takes a reset asserted on clock edges (row S5).
     - testbench runs ``test=regs`` and ``test=reset_min``
   * - DR9
     - medium
     - The locked cell ceiling (72,000) lets a netlist of three times the
       planned size pass the size check.
     - None to the limits: the figure is a ceiling at twice the estimate. The
       36,000 target is held by choosing NUM_TAPS from the first placed count,
       and placed cells are reported against it at every run.
     - runs table
   * - DR10
     - medium
     - core_clk insertion (3.5 ns) and skew (0.6 ns) stand in no locked limit.
     - None to the limits: the sign-off figures cover every clock together.
       The project's clock script measures both at the slow corner, and a miss
       stands in the pending list.
     - clock script on every routed run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - S1
     - high
     - The measured delay left out the replica's code phase, so a partner
       5,000 samples late was either outside the 48-tap bank or, with the
       replica moved to follow it, reported without the 4,980 samples of that
       move.
     - The replica phase is latched at every epoch start and enters the raw
       delay modulo 8,184 samples. A replica move (code slew) invalidates the
       epoch in which it runs, so a summed block never spans one and the
       history alignment needs only the occupancy.
     - testbench case ``slew``; reference model tests
   * - S2
     - high
     - The plan added the occupancy to the peak, but a higher occupancy puts
       the peak on a higher tap, so the correction doubled the error.
     - The raw delay subtracts the newest occupancy, and the history alignment
       shifts by the occupancy difference in the same sense.
     - testbench run ``test=latency`` and case ``occupancy``, with
       different occupancies on the two ports
   * - S3
     - high
     - One code NCO state served both channels, so a calibration epoch
       correlated the loopback signal thousands of samples from its peak, or
       the partner's phase was lost.
     - Each channel has its own code NCO, generator, rate, code selection and
       delay line, and both run in every epoch.
     - testbench case ``calibration``
   * - S4
     - medium
     - The partner's measurement arrives many epochs late and was combined with
       the current state, which with no range-rate state put half the range
       change into the clock offset.
     - The filter keeps its predicted partner measurement for each of its last
       16 partner blocks, tagged with the epoch number, forms the innovation
       against the matching entry and rejects values with no match.
     - testbench case ``filter``; reference model tests
   * - S5
     - medium
     - An asynchronous core reset cleared the sources of the SRAM address
       registers at times spread by the reset tree while chip select still
       captured an active write.
     - The correlator, history controller, discriminator, register file and
       bridge take a reset asserted and released on core_clk edges; the
       minimum core reset length includes the added cycle.
     - testbench runs ``test=regs`` and ``test=reset_min``

Changes since the review
------------------------

The change below alters the clock structure that the first review read. The
review of the later changes read it, and its row LR3 holds what that review
found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - C1
     - medium
     - With a clock gate at every register enable, the core_clk tree above
       some 400 leaf gates toggled in every idle cycle, and the idle
       standard-cell power was 36.9% of full load against 15%.
     - One gate high in the tree (the ranging gate) stops the front end,
       history controller, discriminator, filter and buffer read sides
       between idle epochs' processing windows; no gate is inferred behind
       it, so each register sits behind one gate.
     - all testbench runs; the project's idle-power and clock scripts

Review of the later changes
---------------------------

This review read the plan as it stood at run 17 against the statement of work.
It covered the ranging gate high in the core_clk tree, the code replica of each
channel, the ring of predicted partner measurements and the reset asserted on
clock edges, and worked cases through budgets and mode changes.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - LR1
     - high
     - With calibration every tenth epoch and N = 4, a partner slew of 100
       samples written in epoch 8 ran in calibration epoch 9, whose record
       looked only at the loopback slew. Partner epochs 10 and 11 stayed
       valid, so the block of epochs 7, 8, 10 and 11 summed across the move
       and the filter took a delay 1.22 us off as valid. A loopback slew run
       in a partner epoch did the same on the loopback channel.
     - Each channel has a move flag, set in every cycle in which its replica
       does not step (slew, hold or reset) and cleared when an epoch of that
       channel is recorded. An epoch recorded with its flag set is invalid and
       restarts the block count, so no block spans a move.
     - testbench run ``test=slew_cross``; reference model tests
   * - LR2
     - high
     - CAL_EN cleared in the epoch before a scheduled calibration epoch, with
       RX_EN clear. The calibration epoch still ran with lb_adc_en while both
       replicas sat in reset, every tap held the same power, and the epoch was
       recorded valid, so a delay without a peak reached the hardware delay
       state. A loopback block count also survived ranging off and on, while
       the replica came back at phase 0 without an earlier slew.
     - The replicas run while RX_EN, CAL_EN or lb_adc_en is set, the gate's
       own condition. A hold or reset sets the move flag, so that calibration
       epoch and the next epoch of each channel after a restart are invalid
       and every count restarts. Software writes its slews again after a
       restart.
     - testbench run ``test=cal_clear,ranging_restart``; reference model
       tests
   * - LR3
     - high
     - Against run 16, run 17 cut idle standard-cell power by 3.3 mW but added
       15.6 mW at full load and 4,526 synthesized cells, because the flops
       behind the ranging gate lost their leaf gates. The idle ratio met 15%
       only because full load had grown, and orbit energy was worse whenever
       ranging ran more than 17.5% of the time. Idle epochs also opened the
       gate to dump an empty epoch and run the discriminator and filter.
     - The gate opens at an epoch end only if ranging was on in that epoch,
       so it stays closed through an idle epoch, and the filter's next run
       adds g epochs of process noise. Gates are inferred behind the ranging
       gate again, at most eight bits to a gate, with the gated nets weighted
       in placement so that each gate drives its registers directly, and the
       ranging gate sits beside the core_clk pin. The buffers' write sides and
       the epoch timer's event registers stop while idle. Run 21: 3.18 ns of
       insertion, idle 2.16 of 17.36 mW at ss (12.5%), full load 21.5 mW at
       tt against run 16's 20.6 mW.
     - testbench run ``test=partner_reach,idle_gate``; the gate probe
       (``make gate-probe``), which counts the ranging gate's open cycles in
       the idle epochs and expects none; the project's power, gated-share and
       clock-tree checks on the routed run
   * - LR4
     - medium
     - The 16-entry ring reached 16 N partner epochs, 1.6 ms at N = 1, less
       than the light time to a partner 1,000 km away, so every partner value
       was rejected at small N, and beyond about 7,700 km at any N. The 16-bit
       tags repeated every 6.55 s and could match a stale entry after ranging
       off and on. The state format's light time read 100 s for 102 ms.
     - The ring holds 32 entries, each with a 12-bit epoch tag and the
       prediction wrapped to 21 bits, and drops an entry once it is 2,048
       epochs old, so a tag names one epoch and a value 65,536 epochs after a
       stored one is rejected. The plan gives the ring's reach against
       BLOCK_LEN as the supported link range, about 5,900 km at N = 16. The
       figure is corrected.
     - testbench run ``test=partner_reach,idle_gate``; reference model tests

Review of the changes after the later review
--------------------------------------------

This review read the changes made after run 17, up to release 1.0, against the
statement of work, the plan, the interface document and this review: the
ranging gate kept closed through idle epochs, the move flags of each channel,
the filter's time update across idle epochs and its 32-entry ring with 12-bit
tags, the elastic buffers' write sides stopped by their own gates in reset, the
epoch timer's reset on clock edges, the nested inferred gates at the clock root
and the buffers beside the long data inputs. It worked cases in ordinary
operation, at mode changes and resets and against the budgets, cycle by cycle
in the RTL, and found no high or medium fault. It did not read the
discriminator, the correlator tap, the filter's multiply-accumulate unit, the
AHB units, the capture flops, the reference model or the integration notes. The points below have no failing
case.

.. list-table::
   :header-rows: 1
   :widths: 6 12 34 30 18

   * - id
     - kind
     - finding
     - what was done
     - status
   * - PR1
     - clock integrity
     - The ranging gate's enable includes the asynchronously asserted core
       reset. A reset asserted at a core_clk rising edge with the gate closed
       can catch the gate's latch as it closes and pass a short pulse on
       ranging_clk. The front end, buffer read sides and filter are in reset
       then. The history controller and discriminator are reset an edge or two
       later, but they are idle and every macro's chip select is off, so no
       harm was found.
     - The case is stated in the plan (Clock gating). The enable is not
       changed, because the RTL is frozen for this release.
     - closed for lasting effects by ``make reset-phase`` (release 1.3's
       netlist, run 40, with SDF at ss and ff): in 454 trials with the gate
       closed the shortest high pulse on a ranging-gated net was 5.865 ns
       (clockgate$_159/GCLK, ss, reset 1.859 ns before the gate's clock
       edge) against a minimum width of 0.978 ns, no register took a short
       pulse, none was off its reset value after the reset, and no macro word
       changed. The enable changed inside the latch's window in 7 trials,
       which the cell model shows as a whole pulse or none; that hazard stands
       in ``signoff/pending`` with its fix for an RTL release
   * - PR2
     - document
     - The plan's read-side paragraph gave the re-centring step as clamped to
       0 to 3, while the RTL and the plan's paragraph on re-centring below 2
       give -1 to 3.
     - The plan now gives -1 to 3 in both places.
     - closed
   * - PR3
     - document
     - A comment in the synthesis script said that the inferred gates' test
       enable moves to scan_mode. The layout flow connects it to scan_en, as
       the plan says.
     - The comment now names scan_en.
     - closed
   * - PR4
     - specification
     - The run after the one that applies a LOAD takes g = 1 even after an
       idle stretch, so k idle epochs before it add no process noise.
     - Kept as specified, because the RTL is frozen for this release. The
       plan states the effect and how to restart the filter after such a
       stretch (Filter arithmetic, LOAD).
     - closed, behaviour kept
   * - PR5
     - specification
     - No filter run follows an idle epoch, while the statement of work asks
       for the filter to finish within 2,000 cycles of each epoch end.
     - The plan reads the requirement as the end of each ranging epoch and
       gives the reason beside the budget (Discriminator).
     - closed

Review of release 1.2
---------------------

This review read the RTL changes of release 1.2 (from commit ed25edb) against
the plan and the behaviour of release 1.1: the macro gates in the two SRAM
wrappers, the split tap accumulators with their upper gates, and the register
file and epoch timer gates. It worked through ordinary operation, each core
reset alone and in mid-access, the first cycle after reset, scan shift,
ranging off and on, the ranging gate closing behind an access, and the timing
budgets that the plan gives for the new gates. Every register behind the
register file's three gates and the epoch timer's two gates was checked
against its gate's enable, and none can change in a cycle in which its gate
is closed. The split tap's restart and step values were checked by hand
against the 20-bit sum. The macro budgets were checked against the macros'
typical Liberty view (setup 0.103 ns and hold -0.056 ns at csb0, web0, addr0
and din0, read data 0.38 to 0.53 ns after the falling edge, minimum pulse
0.978 ns), and they hold with several nanoseconds to spare.

.. list-table::
   :header-rows: 1
   :widths: 5 8 22 25 25 15

   * - id
     - severity
     - finding
     - failing case
     - fix
     - status
   * - RR1
     - medium
     - After every access a macro keeps its select latched while its clock
       is stopped. The macros' own control logic (``control_logic_rw`` in
       the kit's transistor netlist of each macro) drives wl_en from the
       inverted clock and the latched select, and s_en as well after a read,
       with precharge off. The last accessed row's word line therefore stays
       on, and after a read the sense amplifiers stay enabled, until the
       macro's next access. In release 1.1 the next ranging_clk edge
       deselected the macro. The behavioural model shows nothing, and the
       plan's remark that only a datasheet could settle this overlooks the
       transistor netlist that the kit ships.
     - ``make review-sram-hold`` (idle_gate run). After the discriminator's
       four table reads, u_tab_tx and u_tab_rx hold their select through the
       idle epochs for 65,470 core cycles, and u_hist_rx0 for 65,607, with
       350 such stretches over the six macros. In orbit the hold lasts for
       the whole idle time.
     - Pass one deselecting edge after each selected edge: enable
       ~csb_q | deselect_q, with deselect_q taking ~csb_q on every edge and
       resetting to 1. sram-edges must then allow one unselected edge after
       each run of selected edges. With this change on a copy of the wrappers
       the same run passes, at 43 to 738 edges for each macro over the run.
     - closed by the deselecting edge in both SRAM wrappers (enable
       ~csb_q | selected_q, selected_q reset to 1). ``make review-sram-hold``
       passes with no stretch, at 24 to 738 edges for each macro, and
       sram-edges now fails on a selected run without a deselecting edge.
   * - RR2
     - medium
     - The clock trunk script was not changed for the tap upper gates. It
       puts the active slot gate's sinks on leaves, and the upper gates are
       among them, so the 768 upper-bit registers sit behind seven cells
       instead of the six that the plan derives. The plan's own figure for
       the extra gate is about 0.3 ns at ss. No layout run of release 1.2
       exists, so the enable margin of the upper gates (4.5 ns) and the
       macro gates' hold and read slack are not measured either.
     - Run 25 gave 2.953 ns of insertion and 0.278 ns of skew against the
       aims of 3.0 ns and 0.4 ns. Adding about 0.3 ns to the upper-bit
       registers, which the padding towards the 90th percentile of the
       leaves leaves late, is expected to miss both aims and to approach
       the specification's 0.6 ns skew limit.
     - Have the trunk drive each tap's upper gates from the slot gate's
       driver in place of a leaf, as the plan states, then make a layout run
       and take the clock-tree, worst-paths and sram-edges figures before
       the release.
     - closed by the trunk script, which hangs the gates below a large gate
       on its buffer in place of a leaf. The release layout's figures are in
       the release 1.2 run record.
   * - RR3
     - low
     - The wrappers' assertion cannot fail. Its antecedent !csb_q implies
       macro_enable, which is assigned ~csb_q, so it holds whatever the gate
       passes. sram-edges checks only for macro edges without a select, not
       for a selected cycle whose edge the gate removed.
     - A wrapper whose gate took a delayed or wrong clock, or dropped the
       latching edge, passes the assertion and sram-edges. Only a later
       data check in the testbench would catch it.
     - Check the gate output instead: count in each wrapper the cycles with
       csb_q low and the rising edges of the macro clock, and compare them
       at every falling edge of clk, in both directions. Extend sram-edges
       to the same rule.
     - closed by a check of the macro clock pin in each wrapper, which fails
       on a selected edge that does not reach the macro and on an edge that
       is neither selected nor after a selected or reset edge, and by
       sram-edges judging each wrapper cycle the same way. Both were seen to
       fail on a wrapper gated a cycle late and on an ungated one.
   * - RR4
     - low
     - The epoch timer's event gate takes ~started and its count gate takes
       cycle_low, and both are cleared by the asynchronous core reset. A
       reset asserted as either gate's latch closes can give a short pulse
       on event_clk or count_clk, as row PR1 describes for the ranging gate.
     - core_rst_n asserted at a core_clk rising edge. Every register behind
       these gates is reset, asynchronously or at the second edge, so no
       lasting effect was found. The register file's gates take the reset
       on clock edges and are not affected.
     - No change to the RTL. The core reset test at each phase of core_clk
       that row PR1 plans should also watch these two gates.
     - closed for lasting effects by ``make reset-phase`` (release 1.3's
       netlist): in 1,167 trials with the event gate closed and the count
       gate closed and open, the shortest high pulse on a gated net was
       5.935 ns (u_epoch.u_count_gate's output, ss) against 0.655 ns, no
       register took a short pulse or was off its reset value, and no macro
       word changed. The enables changed inside their latches' windows in 12
       trials, listed with row PR1's
   * - RR5
     - low
     - The 64 tap upper gates, like every ``clock_gate`` wrapper, take
       scan_mode as their test enable, so they are open throughout capture.
       The enables (the carry against the sign, and first) then never act,
       and their faults cannot be detected in scan test. The inferred gates
       take scan_en and do not lose theirs.
     - Any stuck-at fault in the enable cone of an upper gate, in a capture
       cycle with scan_mode high and scan_en low.
     - Connect the test enable of the upper gates to scan_en, as for the
       inferred gates, or accept the loss of coverage and state it in the
       plan.
     - accepted in release 1.2; closed in release 1.4, whose metal-only
       ECO gives the 64 upper gates scan_en. ``make capture-faults`` forces
       each gate's enable stuck at 0 and at 1 in a capture cycle: every one
       of the 128 faults changes the captured state on release 1.4's routed
       netlist, and none does on release 1.3's

The review ran the probe of row RR1 in the simulator on the RTL as
committed, on a copy with the proposed fix, and on a copy whose macro gates
are always open (which passes, as release 1.1 would). A four-state run of the
testbench's regs test reads unwritten history words as unknown and reports a
testbench failure in all three, so the probe's verdict is taken from its own
lines. This comes from the simulator's four-state memory model, and the
sign-off testbench runs in two states.

The review did not run the sign-off testbench, the formal proof of the split
tap, synthesis, equivalence checking, the layout flow or any of the project's
own checks on a layout. It read the three units' RTL in full, the SRAM
wrappers, ranging_clock, the bridge's core side, the register file's address
map and the clock trunk script's leaf building. It did not read the
discriminator, the filter, the front end, the elastic buffers, the AHB slave,
the history controller beyond its macro ports, the formal proof and carry
probe files, the constraints or the power records.

Releases 1.3 and 1.4
--------------------

A fresh reader reviewed the spare cells of release 1.3, the metal-only ECO
and the RTL change of release 1.4, and the flow changes that earlier rounds
had left for the next review: the core_clk trunk, the supply pins at the met5
strap ends and the balancing (clock pads, the upper gates on the slot gate's
buffer, the launch register beside its pin and the ADC lane delay cells). It
read the layout of commit 1c8898b, which is run 39's, and the ECO script run
on it, before release 1.3 took run 40.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - SR1
     - high
     - The ECO can only be as clean as its base, and commit 1c8898b, the
       release 1.3 candidate, fails sign-off's electrical check. Rebuilt from
       scratch and then taken through ``flow/eco_test_enable.tcl``, the layout
       fails slew at ss in both modes: rebuffer1280/Y and rebuffer5934/A reach
       1.105 ns against 1.0 ns. The ECO does not touch that net, and a
       metal-only change cannot resize or add a cell, so release 1.4 cannot
       pass sign-off from this base. The Makefile also leaves
       ``ECO_BASE_COMMIT`` as the placeholder ``@ECO_BASE_COMMIT@``, so
       ``make eco-base`` stops at ``git archive``.
     - Fixed in release 1.3: repair keeps three tenths of each slew limit
       in hand (commit 7eeea99), and ``ECO_BASE_COMMIT`` names release 1.3,
       commit 28c6b65.
     - run 40's sign-off (electrical 19 of 19) and release 1.4's sign-off
   * - SR2
     - medium
     - The RTL change and the formal harness change are committed in
       ``rtl/`` and ``tests/`` rather than kept as a patch in ``eco/`` that
       make applies to a copy, as the statement of work requires for an ECO.
       On the release 1.4 tree, ``make place``, ``ci-equivalence``,
       ``ci-early`` and ``check-floorplan-cases`` therefore lay out and judge
       a fresh placement of the patched RTL, which the release does not ship.
       The shipped layout (release 1.3's database, rebuilt from its commit,
       plus the ECO) is judged only by ``make signoff``.
     - Fixed: the change stands as ``eco/rr5_test_enable.patch``, which
       make applies to a copy of ``rtl/``, and ``eco/design.json`` names the
       copy. ``rtl/`` and the flow stay as release 1.3 froze them, so CI
       places and proves the frozen base.
     - ``make ci`` on the release 1.4 tree
   * - SR3
     - low
     - Six buffers of scan_mode's tree drove upper-gate test enables only,
       and the ECO leaves them with no load: input916 (buf_1), rebuffer986,
       rebuffer994, rebuffer996, rebuffer997 and load_slew6456. They still
       load scan_mode's tree and leak, and no cell now uses their outputs.
       Sign-off's structure check passes them.
     - Not changed. The ECO uses spare cells only, so that it proves the
       spare flow, and the six buffers are cells of the frozen netlist whose
       function the patched RTL does not ask for. They stay in place with
       their inputs on scan_mode's tree and are listed in the release 1.4
       record.
     - the release 1.4 record
   * - SR4
     - low
     - ``make spares`` judges the inputs of free spares only. On the ECO's
       output with ``tests/review/spares_used_open_input.sed``, which opens
       spare_03_buf_8's A pin, the listing shows ``A=open`` on a used spare
       and the check still prints ``spares: PASS``. An ECO that forgets to
       connect a moved pin leaves a floating CMOS input.
     - Fixed: ``make spares`` fails on an open input of any spare, and
       ``tests/cases/spares/used_open_input.sed`` must fail in
       ``make check-scripts``.
     - ``make check-scripts``
   * - SR5
     - low
     - After the RTL change, the plan still says that with scan_mode high
       every clock gate of the RTL is open (Modes). The Clock gating section
       still says that the ``clock_gate`` wrappers, the upper gates among
       them, are open throughout capture, with row RR5 accepted. In a capture
       cycle (scan_mode 1, scan_en 0) the 64 upper gates follow move_i and
       move_q, as the RTL now requires. The wrapper's port is named scan_mode,
       but the upper gates drive it from scan_en.
     - Fixed: the plan's Modes and Clock gating sections and row RR5 give
       the upper gates scan_en. The wrapper's port keeps its name, and a
       comment at the upper gates in the patch says what drives it.
     - reading
   * - SR6
     - low
     - The committed abstract is release 1.2's. ``views/twtt.lef`` gives
       ``SIZE 1998.06 BY 1336.92``, but the layout of 1c8898b, with the spare
       reserve, has a die of 2,005.42 by 1,336.92 um. On a clean clone, sign-off's
       rebuilt check compares the committed views with the views just built,
       and so fails.
     - Fixed: commit 28c6b65 holds run 40's views.
     - sign-off's rebuilt check from a clean clone
   * - SR7
     - low
     - The plan and the clock settings say that an early leaf gets up to
       three clkbuf_2 pads. ``flow/clock_pads.tcl`` applies
       ``CLOCK_PAD_MOST`` to each pass, however, and the pass on the global
       routes adds after the existing pads, so a leaf can take six. In the
       layout of 1c8898b, 7 leaves carry four pads and 2 carry five
       (``clk_free_5_register_leaf_0`` and ``clk_ranging_2_register_leaf_0``).
       The limits still hold (insertion 3.094 ns, skew 0.332 ns), but the
       plan's bound on the padded branch does not.
     - The plan now gives the bound for each pass (three at placement and
       three on the global routes) and the counts of run 40. The script is
       unchanged, because it is part of the frozen base.
     - reading

The RTL change is sound in every mode that was worked through. In the
functional mode both test inputs are 0, and in shift both are 1, so the upper
gates behave as before. In capture (scan_mode 1, scan_en 0) the slot gates stay
open and the upper gates act on move_i and move_q, as the inferred gates act on
their enables. The upper bits then stay the 20-bit sum that the low add implies,
because their next value and their enable come from the same scanned-in state.
The upper registers have no reset, so none of the four resets changes. The
gate's latch holds while the clock is high, so a change of scan_en there cannot
clip a pulse. The ECO keeps to its rule. Its output has the same instances,
masters, places and orientations as its base. It reroutes 55 nets, 11 of them new,
and 11 spare buffers (7 buf_8, 4 buf_2) feed the 64 test enables over branches
of 118 to 426 um of wire.

No fault was found in the core_clk trunk, the strap-end supply pins or the
balancing, beyond row SR7. Every core_clk register in the layout of 1c8898b
sees six trunk levels, not counting pads, as the plan's table gives. The
latest registers are the upper bits behind the slot gates' buffers, at
3.094 ns, and the skew is 0.332 ns (release 1.2: 3.097 ns and 0.311 ns). The
six macro clocks arrive at 2.795 to 2.903 ns, inside the registers' window of
2.762 to 3.094 ns, although the clock-tree check leaves them out. The worst
lane spread at ss is 0.290 ns (lb, fall). The abstract's supply pins are
1.6 um squares at both ends of every met5 strap, on the west and east die
edges only.

What was read in full: the plan's sections Normal operation, Clocks and
resets, Modes, Clock gating, Correlator bank, Floorplan with Spare cells and
Power grid; the earlier review rounds' rows RR1 to RR5 and the list of items
not yet reviewed; ``flow/spares.tcl``, ``flow/place_pre.tcl``,
``flow/floorplan.tcl`` (the reserve), ``scripts/spare_report.tcl``, the
changes to ``scripts/check_floorplan.tcl`` and ``scripts/gated_share.tcl``,
``flow/config.mk``, the Makefile's layout, ECO, spares and own-check rules,
``flow/eco_test_enable.tcl`` and the release 1.4 changes to the Makefile,
``flow/config.mk`` and ``signoff/twtt.toml``, ``rtl/corr_tap.sv``,
``rtl/clock_gate.sv`` and the RTL commit of release 1.4,
``flow/clock_trunk.tcl``, ``flow/clock_pads.tcl``, ``flow/cts_pre.tcl``,
``flow/cts_post.tcl``, ``flow/grt_pre.tcl``, ``flow/grt_post.tcl``,
``flow/pdn.tcl``, ``flow/place_launch.tcl``, ``flow/port_buffers.tcl``,
``flow/padding.tcl``, ``flow/place_gates.tcl``, ``scripts/clock_tree.tcl``,
and the supply pins of ``views/twtt.lef``.

What was run: the layout of 1c8898b through ``make final`` in a build folder
of its own; ``make spares``, ``make clock-tree`` and ``make lane-spread`` on it;
the ECO script on its routed database, and ``make spares`` and
``make scan-shift`` (SCAN PASS, 8 chains) on the ECO's output; sign-off with
``--only`` on a copy of the release 1.4 tree with the ECO's output as its DEF
(frozen, structure, equiv, rtl, antenna, routing, parasitics and slack pass,
electrical fails as row SR1 gives, and design and bench pass on the new RTL);
sign-off's equiv on the same tree with the un-ECO'd layout as its DEF, which
fails on the 768 upper-bit registers, so sign-off sees where the test
enables go; and a probe of the macro clock arrivals and of the trunk depth of
every core_clk register. ``tests/review/upper_gate_test_enable.tcl`` traces
the test enable of each upper gate back to a port. It fails on the layout of
1c8898b (64 of 64 gates on scan_mode) and passes on the ECO's output. To run
it, give it the routed DEF, the platform folder and the kit folder as
``CHECK_DEF``, ``CHECK_PLATFORM`` and ``CHECK_KIT``, in the Tcl shell that
runs the own checks (``VIEW_EXE``).

What was not run: a whole sign-off, sign-off's DRC, LVS, power, IR drop,
gatesim and rebuilt checks on the ECO's output, the project's equivalence
check, the formal proof of the split tap, the power checks, and a layout from
scratch of the release 1.4 RTL. What was not read: the discriminator, the
filter, the front end, the history controller, the constraints beyond the
scan lines, ``flow/scan_stitch.tcl`` and ``flow/scan_swap.tcl`` beyond their
test enable handling, and the run records.

Release 1.5
-----------

Release 1.5 closes the enable-window hazard that rows PR1 and RR4 left
behind. Its RTL change is row GR1.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - GR1
     - medium
     - Core reset reached the enables of the ranging gate and of the epoch
       timer's count and event gates asynchronously, through the ranging
       gate's own reset term and through the registers behind each enable
       that the core reset clears or sets. When core_rst_n fell at one phase
       of each core_clk period, an enable changed inside its latch's setup
       and hold window: 19 of 1,621 trials of ``make reset-phase`` on release
       1.3's netlist. No trial showed a short pulse or a lasting effect, but
       the cell model cannot show what a metastable latch passes.
     - Those registers and the reset term take a gate reset,
       ``core_arst_n | (core_srst_n & ~scan_mode)``, which is asserted after
       the first core_clk edge once core_rst_n falls and released with the
       synchronized core reset, so every enable changes only just after a
       clock edge. lb_adc_en is and'ed with the synchronized core reset at
       the pin, so it still falls at once. Made in the metal layers of
       release 1.4 with spare cells, as the plan's Clocks and resets section
       describes.
     - ``make reset-phase`` (fails on an enable change in a window; its
       bad case is release 1.4's netlist)

A fresh reader then reviewed the RTL change in the functional mode, in scan
shift and capture, each reset alone and together and the release at each
reset's end, the ECO script and its layout, and the new plan text. It worked
on the layout of commit d959b73 with the ECO's first trunk. Its bench
``tests/review/gate_reset_edges_tb.sv`` (``make review-gate-reset-edges``)
asserts core reset 48 times at random phases, aimed at epoch ends and at
lb_adc_en's rise, with core_clk running, stopped before the reset and started
in it, or stopped until after the release. On the patched RTL every one of
333,702 enable changes followed a core_clk edge, and the pins and the first
epoch behaved as the interface says. On release 1.4's RTL it failed 55 times.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - GR2
     - medium
     - Nothing timed core reset to the pins through the registers'
       reset-to-output arcs, which the timer leaves out by default. With them
       on, at ss, mod_epoch fell 8.531 ns and mod_chip 8.401 ns after
       core_rst_n (release 1.4: 8.417 and 8.287 ns), over the 6.5 ns that
       the 12 ns reset bound leaves after the 5.5 ns output delay, because
       their registers sat on deep leaves of the reset tree.
     - The ECO takes mod_epoch's and mod_chip's reset pins, and the inverter
       of lb_adc_en's pin gate, from the first buffer of the core reset
       tree. On release 1.5 the three pins fall 5.509, 5.379 and 4.375 ns
       after core_rst_n at ss. With the arcs on, the timer also shows the gate
       reset reaching the ranging gate's enable a second time, through the
       filter's cleared phase and the enable's and-term. That change cannot
       pass, because the gate reset itself holds the enable's nand at 1 from
       an earlier arrival, and the gate-level reset run shows no enable change
       in a window.
     - ``make review-reset-pin-paths``, which fails on release 1.4;
       ``make reset-phase``
   * - GR3
     - low
     - The ECO leaves rebuffer5906 (inv_1), which fed lb_adc_en's output
       buffer, and load_slew6535 (buf_6), which fed lb_adc_en's register's
       reset, driving nothing, and said so nowhere.
     - A metal-only ECO cannot remove them, and their inputs stay connected.
       The ECO now prints every cell that its edits leave without a load,
       and the plan's Spare cells section names these two.
     - the ECO's log
   * - GR4
     - low
     - The plan's paragraph Slew after rerouting quoted figures of a trial
       layout and of run 40 that no run record held.
     - The release 1.5 run record holds the analysis of run 39, the trial's
       change and its sign-off lines.
     - ``runs/25_release.rst``

What was read in full: the statement of work, the three commits of the
change, the patched ``twtt.sv``, ``epoch_timer.sv``, ``ranging_clock.sv``,
``reset_sync.sv``, ``clock_gate.sv``, ``elastic_buffer.sv`` and
``sync_2ff.sv``, ``flow/eco_gate_reset.tcl`` and its settings. Read in part:
the filter (phase, sweep, finish, reject and the ring's write and reset), the
history controller, the dump, first-sample and interrupt logic of the
correlator, front end, register file and bridge, the Makefile's ECO and
worst-paths rules, the constraints, the plan's Clocks and resets, Clock gating
and Floorplan sections and the interface's reset and bus paragraphs. What was
run: sign-off with ``--only`` (rtl, equiv, frozen, slack, electrical, bench,
gatesim, structure, routing, antenna and lvs), ``make worst-paths``,
``make xcheck``, ``make scan-shift``, ``make gate-probe``, static timing with
the reset arcs on for both releases, the edge bench on both RTLs in the
simulator and in Verilator, two reruns of the ECO, which gave the same DEF,
and netlist queries. What was not run: ``make reset-phase``, a whole
sign-off, DRC, mutants, coverage, power and IR drop, and any layout. The rest
of the RTL, the reset phase test and the other flow scripts were not read.

Release 2.0
-----------

Release 2.0 folds the RTL changes of releases 1.4 and 1.5 into the RTL and is
laid out afresh in all layers. Row RS1 is the finding that started it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS1
     - medium
     - In release 1.5 the clocked core reset, core_srst_n, was one register
       without reset whose input was core_arst_n, which falls asynchronously
       to core_clk. A core_rst_n that fell inside that register's setup and
       hold window could leave it metastable, and through an o21ai outside any
       wrapper its output reached the reset pins of the 29 registers behind
       the gate enables. With the reset arcs on, the timer also put the gate
       reset's path into the ranging gate's enable, through the filter's
       phase, at -1.221 ns of setup slack at ss.
     - The new wrapper ``core_reset`` gives the asynchronous, clocked and gate
       resets. The clocked reset is asserted through two register stages, and
       the gate reset is the OR of two register outputs inside the wrapper.
       lb_adc_en's port has its own register on the asynchronous reset in
       place of the AND gate at the pin. The filter's phase, sweep flag and
       reject strobe take the clocked reset synchronously. On run 45 the reset
       arcs gave -0.143 ns from the clocked reset into the ranging gate's
       enable, through eight buffers of the clocked reset's tree ahead of the
       gate reset's logic. A register of its own for the gate reset's clocked
       term was tried, but with it the locked bench's core reset in scan mode
       never started an epoch in sign-off's gate-level simulation of either
       netlist, so the RTL keeps the one register and the flow drives the gate
       reset's input from it through a branch of its own
       (``flow/gate_reset_branch.tcl``). On run 46 the path has +2.042 ns at
       ss and +2.355 ns of hold slack at ff. Closed.
     - ``make review-reset-pin-paths``, which now fails on any reset path
       into a gate enable that misses; ``make review-gate-reset-edges``;
       ``make reset-phase``

A fresh reader then reviewed the RTL of release 2.0 at commit 7b7a2ab (the
wrapper, the folded patches and lb_adc_en's register) in the functional mode,
in scan shift and capture, with each reset alone and together, a reset in
mid-traffic and at a transfer between clocks, and read the reset phase test
and the capture test, which no review had read before. The reader's bench
``tests/review/stopped_clock_reset_tb.sv`` (``make review-stopped-clock-reset``)
resets the core 24 times, 18 of them with core_clk stopped through the reset
or a core_rst_n pulse between two edges, and fails when the first epoch is not
at the third or fourth edge, lb_adc_en rises after the reset, the filter keeps
its phase or no edge sees the gate reset.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS2
     - medium
     - A core reset that no core_clk edge sees, with core_clk stopped from
       before core_rst_n falls until after it rises, or a core_rst_n pulse
       between two edges. stage2 then rose at the second edge after the clock
       started, the edge at which the clocked reset would have fallen, so the
       gate reset never went low and its 30 registers kept their state: the
       first mod_epoch came 255 to 8,144 edges after the release in place of
       the third, and lb_adc_en rose again at the first edge. Release 1.5
       asserted its gate reset at the first edge and did not have this fault.
     - Not changed. Two forms of the fix held the synchronizer's first stage
       until assert1 had taken the assertion, ``stage1 <= stage1 | ~assert1``
       and ``stage1 <= stage2 | ~assert1``. Both pass the bench below, the
       locked bench in the RTL and the gate reset bench, but sign-off's
       crossings check refuses a first stage that feeds itself or is fed by
       the second, and with the second form the locked bench's core reset in
       scan mode never started an epoch in gate-level simulation of both
       netlists. Release 2.1 adds ``hold``, a register with no reset fed by
       stage2 and the clocked reset, which keeps the released term low until
       the clocked reset has been asserted, and releases core_arst_n through
       it. Such a reset now asserts the clocked and gate resets at the second
       edge after core_clk starts and releases them as a normal reset, with
       the first epoch at the fourth edge. Closed in release 2.1.
     - ``make review-stopped-clock-reset``, which failed on release 2.0 and
       passes, unchanged, on release 2.1
   * - RS3
     - medium
     - On the first layout of release 2.0, core_rst_n reached lb_adc_en 9.167
       ns, mod_epoch 7.484 ns and mod_chip 7.806 ns after it fell at ss,
       through 10 to 13 repair buffers of the 984-load core reset tree,
       against 6.5 ns. Release 1.5 met the bound with a hand ECO that
       release 2.0 no longer has (row GR2).
     - After the clock tree the flow drives each of the three registers'
       clears from the core reset tree's root through a buf_16 of its own, or
       an inv_16 where the tree's head carries the clear inverted (as in this
       netlist), with a buf_16 repeater halfway to a register more than 600 um
       away, and keeps the registers of lb_adc_en and mod_chip beside their
       pins. On run 46 the pins fall 3.993, 4.972 and 4.630 ns after
       core_rst_n at ss.
     - ``make review-reset-pin-paths``
   * - RS4
     - low
     - The crossing list named ``u_epoch.lb_adc_en`` as the source of the
       loopback write-side reset, which in release 2.0 comes from the
       loopback request, so sign-off's crossings check failed.
     - The entry names ``u_epoch.lb_adc_request``.
     - sign-off's crossings check
   * - RS5
     - low
     - The plan, the interface and the integration notes still described
       release 1.5: the gate reset's old expression, the edges at which the
       resets are asserted, lb_adc_en's gate, the patch in ``eco/``, and the
       figure of 5.6 ns.
     - The documents describe release 2.0.
     - reading
   * - RS6
     - low
     - Own checks still depended on builds of releases 1.4 and 1.5: the bad
       inputs of the reset pin paths and of the reset phase window, the
       register name in ``tests/review/reset_pin_paths.tcl``, the gate reset
       group of ``scripts/worst_paths.tcl``, and the capture test's default.
     - Each check queries the release 2.0 names and is seen to fail on a bad
       input made from the current layout (``tests/cases``).
     - ``make check-scripts``
   * - RS7
     - low
     - The reset phase test does not aim at the new synchronizer's window.
       The simulator reported setup violations at assert1 and resolved each
       one way with no unknown, so the assertion at the third edge, with
       assert1 settling high, was never run at gate level.
     - The plan says that the two-stage assertion rests on reasoning. Both
       outcomes take the same RTL paths one edge apart. Release 2.1 adds two
       sweeps to the reset phase check that force assert1's output high or
       low at the edge whose timing check its falling input violates, 12
       trials each at ss and ff, and check the clocked reset's edge and the
       first epoch. Both outcomes pass. Closed in release 2.1.
     - ``make reset-phase`` (sweeps settle_high and settle_low), which fails
       on ``tests/cases/reset_phase/one_stage_assert.sed``
   * - RS8
     - low
     - core_rst_n falling again between edge R and the next edge makes stage2
       fall while the clocked reset is still low, so the gate reset falls
       between edges. Release 1.5 behaved the same.
     - The interface asks for core_rst_n to stay high for at least three
       core_clk cycles between resets.
     - reading
   * - RS9
     - low
     - The hclk side learns of a core reset only through the clocked reset's
       synchronizer, so it accepts transfers for about three core and three
       hclk cycles after core_rst_n falls, and with core_clk stopped it never
       sees the reset. Release 1.5 behaved the same, one core cycle shorter.
     - Release 2.1 adds a reset synchronizer in hclk, cleared by core_arst_n,
       whose output is combined with the clocked reset's synchronizer after
       both last stages. The slave takes that term into one state bit in each
       state and waits one cycle for the rest, so every transfer whose
       address phase ends after core_rst_n falls is answered with ERROR and
       sends no request. Closed in release 2.1.
     - ``make reset-bus`` (test core_bus) and ``make reset-bus-gate``, which
       fail on release 2.0 with core_clk stopped

The same reader then read the correlator tap's change (the deferred step of
the upper bits, in the plan's section Correlator bank) on its own branch, checked it
by hand, and ran the tap's induction proof, the locked bench (18 of 18) and the
capture test (128 of 128) on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS10
     - low
     - The fold left the tap proof's harness on the tap's old port name
       (scan_mode), so ``make formal-corr-tap`` failed to elaborate on release
       2.0.
     - The harness takes scan_en, assumed low, and the proof passes.
     - ``make formal``
   * - RS11
     - low
     - The plan still said that the upper registers hold the plain 20-bit sum
       after every edge.
     - The plan describes the pending step.
     - reading
   * - RS12
     - low
     - By the tap change's own trial figures, idle power rose (1.629 to 1.727
       mW) and setup slack fell (0.979 to 0.748 ns), yet the change was kept.
     - The change was kept because no target was lost: the idle rise came
       from trunk pads that moved with the placement, not from the tap, whose
       gates are closed in idle. On run 45, after the clock slew fixes, full
       load is 17.402 mW and setup +1.307 ns.
     - ``make idle-power``, sign-off's slack check

What the reader read in full: the statement of work; the plan's sections
Normal operation, Main sizes, Clocks and resets, Modes, Clock gating and
Correlator bank; the interface's Ports, Core reset and Bus protocol sections;
this review; the RTL commit and 1.5's two patches; ``core_reset.sv``,
``twtt.sv``, ``epoch_timer.sv``, ``ranging_clock.sv``, ``reset_sync.sv``,
``sync_2ff.sv``, ``clock_gate.sv``, ``ahb_bridge.sv``, ``corr_tap.sv`` and
``corr_group.sv``; ``tests/reset_phase``, ``tests/rr5_capture``,
``tests/review``, ``scripts/check_scripts.sh``, ``flow/place_launch.tcl`` and
the crossing entries of the sign-off configuration. Read in part: the filter,
the elastic buffer, the Makefile and tool rules, the release 1.5 run record,
the constraints' reset lines and ``scripts/worst_paths.tcl``. Not read: the
discriminator, history controller, front end, register file, AHB slave, the
rest of the flow, the formal tests, the model and the other run records. What
was run: the locked bench (18 of 18), ``make review-gate-reset-edges``,
``make xcheck``, ``make gate-probe``, ``make scan-shift``, a layout of
7b7a2ab in a build folder of its own, ``make review-reset-pin-paths``, a
reduced ``make reset-phase`` (120 trials at ss), ``make capture-faults``
(128 of 128 detected), sign-off's crossings check, and the new bench on
release 2.0, on release 1.5's RTL and on the fix. Not run: the full reset
phase check, ``check-scripts``, other sign-off checks, gate-level simulation,
mutants, coverage, formal, equivalence and the power checks.

A second fresh reader then reviewed the RTL and flow changes made after that
reading: ``core_reset.sv`` in its final form, with a trial copy of the clocked
reset register for the gate reset (later taken out, row RS1), the epoch timer's
lb_adc_en register, and the flow scripts that change the netlist after
synthesis (``flow/pin_resets.tcl``, ``flow/gate_centres.tcl``,
``flow/drt_post.tcl``, ``flow/clock_pads.tcl`` and ``flow/grt_post.tcl``). No
fault was found in the RTL: the gate reset changes only on core_clk edges in
the functional mode and is core_rst_n itself in scan, and every reset stays
controllable in scan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS13
     - medium
     - ``flow/gate_centres.tcl`` moved every gate of up to 16 sinks to the
       mean of its sinks' locations, the six SRAM gates among them, and a
       macro's location is its corner, not its clk0 pin. On run 45 four of the
       six gates stood 387 to 702 um from their pins, against the plan's
       macro clock timing with the gate beside the pin on about 10 fF of wire.
       Sign-off passed, so margin was lost rather than a check failed.
     - The script leaves a gate that drives a macro where placement put it.
       On run 46 the gates stand 19 to 33 um from their pins.
     - ``make review-macro-gate-reach`` (own checks; fails on run 45's DEF and
       on its bad case)
   * - RS14
     - low
     - ``flow/pin_resets.tcl`` keeps later repair off the branches it builds,
       so their slew rests on the fixed buf_16 or inv_16 and one repeater past
       600 um. The integration notes gave mod_chip's clear pin at 1.001 ns
       against 1 ns at ss on a trial layout that they named run 45, while run
       45's sign-off record gave electrical 19 of 19.
     - The integration notes name each figure's run, and one run number names
       one layout. Sign-off's electrical check judges the branches on every
       layout (19 of 19 on run 46). A repeater every 600 um was not added.
       Release 2.1 removes the branches: the flow times the reset arcs, and
       placement and repair build these paths like any other. Closed in
       release 2.1.
     - sign-off's electrical check; ``make review-reset-pin-paths``
   * - RS15
     - low
     - The plan and row RS3 gave the output registers' reset branches as
       buf_8, where the flow uses buf_16, or inv_16 where the tree's head
       carries the clear inverted, as it does in this netlist.
     - The plan and row RS3 say so.
     - reading
   * - RS16
     - low
     - The plan's clock tree text left out the buffer that
       ``gate_centres.tcl`` puts behind a spread or large gate, and the third
       pad pass on the detailed routes, and quoted run 40's pad counts.
     - The plan gives the seventh level, the three passes with their bound
       and run 46's pad counts.
     - reading
   * - RS17
     - low
     - ``twtt.sv`` said that the clocked and gate resets are asserted on the
       second edge after core_rst_n falls, where it can be the third, and the
       synthesis script said that the synchronizer's first stage waits for the
       clocked reset, which it no longer does.
     - Both comments are corrected.
     - reading
   * - RS18
     - low
     - The documents and the pending list did not follow the change to the gate
       reset, and nothing on a layout showed the ranging gate's reset path
       closed.
     - The documents describe release 2.0 as laid out in run 46, and ``make
       review-reset-pin-paths`` passes on it (row RS1).
     - ``make review-reset-pin-paths``

The reader read in full the statement of work, the plan's sections on clocks,
resets, modes, clock gating, the epoch timer, the floorplan, slew after
rerouting and the history controller's macro clock, the interface's ports and
core reset, this review, the RTL history of ``core_reset.sv``, and the five flow
scripts above with the flow configuration; and read in part the top, the
elastic buffer, the filter, the trunk script, the synthesis script and the
crossing entries. What was run: synthesis, the locked bench (18 of 18),
``make xcheck``, ``make review-gate-reset-edges``, ``make formal``, a
simulation of ``core_reset`` alone from random power-up states with 400
random resets (not kept), and a small placement trial of
``gate_centres.tcl`` with one macro in each orientation, on which the new
check was seen to fail and pass. Not run by the reader: any layout of the
block, the reset phase check, equivalence, gate-level simulation, scan and the
capture faults.

A third fresh reader then read the three flow changes made after the second
reading: ``flow/gate_reset_branch.tcl``, the leaves by kind in
``flow/clock_trunk.tcl`` and the SRAM rule in ``flow/clock_pads.tcl``. None of
them changes function, scan, reset behaviour or the crossings' structure. The
reader laid the block out again from the same commit and got run 46's figures
exactly (insertion 3.289 ns, skew 0.295 ns, reset paths +2.042 ns at ss and
+0.963 ns at ff, macro gates 19.3 to 32.6 um from their pins, no unloaded
cell, sign-off's electrical, slack, clocks and crossings checks passed), and
ran the branch script on three made-up netlists (two inputs of one cell on
the tree, clock buffers on the tree, a repeater shared by two inputs).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS19
     - low
     - ``flow/clock_pads.tcl`` padded the gates beside an SRAM gate one by
       one, but the trunk now puts every SRAM gate on a leaf of its own (six
       gates on four leaves in run 46), so that branch was never taken, and
       its comment gave a reason that no longer held.
     - The script leaves the SRAM gates' leaves unpadded without the branch,
       and the plan and the comment say so. The routed DEF of run 46 is
       unchanged, byte for byte.
     - ``make clock-tree``; reading
   * - RS20
     - low
     - A gate on a large gate's driver that takes a pad in one pass hangs on
       the pad's net afterwards, so the later passes no longer select it. On
       run 46, 16 of the 64 such gates carry one pad that no later pass
       revised.
     - Release 2.1 finds such a gate through its pads, so the later passes
       weigh all 64 and revise a padded one like any other leaf. On release
       2.0's placement the pass left the 16 within 0.03 ns of its target and
       the layout unchanged. Closed in release 2.1.
     - ``make clock-tree``
   * - RS21
     - low
     - ``flow/gate_reset_branch.tcl`` stopped only when it found no gate
       reset input. Had synthesis built the gate reset so that its input on
       the tree reached the clears only through logic, while another cell on
       the tree drove a clear, the script would have rewired that cell
       without a word (shown on a made-up tree).
     - The script stops on any count of inputs other than the netlist's one,
       and unless the cell it rewires is the one that clears
       ``u_ranging_clock.hold``, traced back from that register's clear. Both
       stops were seen to fire (two inputs expected; mod_epoch's register,
       which the asynchronous reset clears, named instead). The routed DEF is
       unchanged. Release 2.1 deletes the script, since the flow times the
       reset arcs, and the release 2.1 reading found nothing of it left.
       Closed in release 2.1.
     - ``make review-reset-pin-paths``
   * - RS22
     - low
     - The plan and rows RS1, RS13, RS14 and RS18 gave run 46's figures
       before the run table, its record and the pending list had them, and
       the plan's pad counts mixed leaves with leaves and gates.
     - The run table, ``runs/26_release.rst`` and ``signoff/pending`` give
       run 46, and the plan counts 938 pads on 453 leaves and gates.
     - reading

Release 2.1
-----------

A fourth fresh reader then read the changes of release 2.1 at commit 718d6ac:
the hold register in ``core_reset``, the hclk reset synchronizer in the
bridge and the slave's steps that take it, the reset paths timed through the
clear arcs with their new exceptions, the flow changes that go with them, the
met2 derate and the answers to rows RS19 to RS21. The reader worked through
the functional mode, scan shift and capture, each reset alone and together, a
core reset in mid-traffic and at each cycle of a transfer between clocks, a
reset that no core_clk edge sees or that one edge sees, a fall just before an
hclk edge and a second fall within three cycles of the release.

No high or medium fault was found. A cycle model of ``core_reset`` gave, for
every sequence of up to nine cycles that keeps the three-cycle gap from the
steady state, the resets that the interface gives, with no release before the
clocked reset has been low and no gate reset change between edges. The
slave's mixes hold in the routed netlist too. core_ready reaches the inputs of
all three state registers and ready_last, but a three-valued evaluation with
core_ready unknown, in every legal state and for every value of the 16 other
inputs of those cones, changes only hresp's input in IDLE and ERROR2 and
req's in DATA, as the plan's table says, and shows no hazard elsewhere. The
functional constraints' new exceptions match what their comments say: the
stage2 pattern matches the four second stages and nothing else, the three
gate enable pins exist by those names, and none is wider than its reason. The
answer to RS19 holds on the reader's layout: the six SRAM gates hang on four
leaves that drive SRAM gates only, and none hangs on a driver net. Nothing of
the deleted gate reset branch survives in the flow, its settings or the
checks, and none is needed, because placement and repair now see the clocked
reset's path into the ranging gate's enable (+1.898 ns at ss, hold +2.122 ns
at ff).

What the reader read in full: the statement of work, the interface's Core
reset and Bus protocol sections, the plan's Clocks and resets section, this
review, the changes since release 2.0 in ``rtl/``, ``constraints/`` and
``flow/``, and ``tests/reset_bus/README.rst``. Read in part: the reset tests'
bench, the two earlier review benches, the elastic buffer, the integration
notes, the README and the tool rules. What was run: ``make reset-bus`` (13 of
13), ``make review-stopped-clock-reset`` (24 of 24), ``make
review-gate-reset-edges`` (48 trials, 333,752 enable changes on edges), ``make
xcheck``, sign-off's lock, design and bench checks (18 of 18) and its
crossings check (9 of 9), a layout from an empty build folder (``make final
NUM_CORES=3``; core_clk setup +1.133 ns at ss in the flow's report), sign-off's
slack, sdc, constrained and exceptions checks on that layout (setup +1.248 ns,
hold +0.081 ns), ``make review-reset-pin-paths`` (the pins fall 5.114, 4.770
and 5.121 ns after core_rst_n), ``make scan-shift`` (8 chains), ``make
reset-bus-gate`` (12 of 12 at ss and ff), the cycle model, the three-valued
evaluation and the two benches below. Not run: a whole sign-off, the reset
phase check, equivalence, mutants, coverage, gate-level simulation in
sign-off, power, IR drop, DRC and LVS, and sign-off's crossings check on the
fix proposed in RS23.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS23
     - low
     - A power-on reset that no core_clk edge sees, with assert1 powering up
       high and srst_n low (two of the eight power-up values of hold, assert1
       and srst_n). srst_n rises at the first edge, and at the second edge
       hold falls as stage2 rises, so released (stage2 & hold) can pulse high
       for the difference of the two registers' clock-to-output delays. That
       is a short release of core_arst_n, just after the edge, at every
       register it clears (the three output registers among them) and at the
       hclk reset synchronizer. After any reset that an edge sees, or any
       later reset that keeps the three-cycle gap, the two registers never
       change in opposite directions at one edge.
     - Proposed: ``hold <= stage2 | ~srst_n | (hold & stage1)``. Sign-off's
       crossings check refused that form, because the synchronizer's first
       stage then feeds two registers. Fixed instead with
       ``hold <= stage2 | (~srst_n & ~assert1)``: hold can then fall only
       where stage2 stays low, since assert1 and srst_n are both low from the
       second edge of a reset until its release. The bench, ``make
       review-stopped-clock-reset``, ``make review-gate-reset-edges``, ``make
       reset-bus``, ``make formal-reset-stage2`` and the crossings check pass.
     - ``make review-power-up-release``, which fails with the reading's form
       (``REVIEW_POWER_UP_PATCH=tests/cases/review/hold_without_assert1.patch``,
       2 of 16 trials)
   * - RS24
     - low
     - Sign-off's exceptions check passes the new false path on the reset
       synchronizers' second stages, but lists it as a false path inside one
       clock that it does not prove and that needs the project's proof or
       assertion. The project had none. The false path is right: each first
       stage is cleared with its second, so a second stage falls only through
       its clear.
     - A bench watches the four second stages through the reset tests at the
       ports and fails on a fall with the stage's clear input high. It passes
       (283, 283, 1 and 1 falls in ``core_bus``, 5, 5, 5 and 1 in
       ``together``) and fails on its bad case, which also watches the
       clocked reset's synchronizer in hclk. The false path's reason names
       ``make formal-reset-stage2``, which proves by induction, with the
       clear, clock and scan_mode free, that the second stage of
       ``reset_sync`` and of ``core_reset`` falls only through its clear.
     - ``make formal-reset-stage2``; ``make review-stage2-fall``, and with
       ``REVIEW_STAGE2_ARGS="-f tests/cases/review/stage2_fall_bad.f"``,
       which fails
   * - RS25
     - low
     - hold falls at an edge only while stage2 is already low, so released
       never falls through it, but the constraints drop only the second
       stages' falls. With the clear arcs on, the timer times hold's fall
       through the core reset tree and every register it clears as ordinary
       core_clk paths. On the reader's layout these reach u_front.i_cos[11]
       with +1.377 ns at ss, beside the block's worst path at +1.250 ns, and
       the three output pins with +2.122 ns. Placement and repair spend
       effort on them.
     - Proposed: add ``set_false_path -setup -from`` u_core_rst.hold
       ``-fall_through`` its output, with the reason above. On run 48 these
       paths were the block's worst (+1.329 ns at ss), and they gave the
       timing models a clock-to-output arc to lb_adc_en of 6.639 ns at ss
       where the netlist gives 4.813 ns, so ``make boundary-model`` failed.
       The false path was added with that reason, and ``make
       formal-reset-stage2`` proves by induction that hold falls only where
       stage2 stays low (its bounded task finds the fall on the reading's
       form of hold).
     - ``make formal-reset-stage2``; ``make boundary-model``
   * - RS26
     - low
     - The README's open list and the integration notes' Core reset
       paragraph still describe release 2.0: the gate reset left unasserted
       by a reset that no edge sees (RS2 open), ``make
       review-stopped-clock-reset`` failing, and a slave that learns of a
       core reset only through the clocked reset and gives no ERROR with
       core_clk stopped. The flow guide says that the constraints a stage
       writes do not carry the clear arc setting, but every stage's written
       constraints and the hand-off constraints end with it.
     - Both documents describe release 2.1, and the flow guide says that
       ``reset_arcs.tcl`` sets the arcs before the first constraints are read.
     - reading

The reset tests at the ports, run on the routed netlist with SDF, report the
simulator's timing checks without judging them. Two of those reports were read
after the reading above and are kept here, since they touch clock gates.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS27
     - low
     - On run 51 at ss, a core reset in mid-traffic gave a setup violation at
       the enables of two inferred gates below the ranging gate
       (``clockgate$_608`` and ``$_609``), whose enable is the front end's
       product_live, a register on the asynchronous core reset. On release
       2.0 the same was seen at ``clockgate$_594``. A short or lost pulse can
       then reach the sample registers behind them, which have no reset.
     - Not changed. The ranging gate stays open through the reset, the
       registers behind these gates hold data that every unit behind them
       discards until the first epoch after the release, and the reset phase
       check watches only the three gates on the free clock. Moving the front
       end's live flags to the clocked reset would end it.
     - ``make reset-bus-gate`` (reported, not judged)
   * - RS28
     - low
     - At ss, rx_rst_n falling gave a setup violation at the enable of the
       receive buffer's write-side gate, which is the write side's own reset,
       asserted at once by design.
     - Not changed: the pointer registers behind the gate are cleared by the
       same reset, and the data registers are read only through pointers
       that it clears.
     - ``make reset-bus-gate`` (reported, not judged)

Release 2.2
-----------

A fifth fresh reader, given only the statement of work and the plan at commit
9d5903a, read the plan's changed parts of release 2.2: the Filter arithmetic
section (the covariance with 8 fraction bits below the registers' LSB, the
residual and the Joseph form with the loaded variances, the formats, the
multiply-accumulate unit and the divider, the scaled time update, LOAD and the
Timing paragraph with the budget table that uses it) and the Code slew
paragraph's slews across a stop of ranging. The reader wrote an integer model
of the section's steps and ran 12,000 sequences of 60 runs and 12,000 of 200
runs with register values from their extremes, and 700,000 single updates from
near-singular matrices. It found no P that was not positive semidefinite below
the saturation limit, no negative variance and no S of 0 or below with
register values of 0 or more, and found the stated widths, the divider's range
check and the cycle counts to hold. Not read: the RTL, the model, the tests and
the other documents.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RS29
     - medium
     - ``KF_P0``, ``KF_Q_*`` and ``KF_R_*`` are 32 bits signed and nothing
       clamps them. With ``KF_R_LB`` of 0xFF80_0000 and the default
       ``KF_P0``, one loopback update leaves ``KF_P_HH`` at 0xFF00_0000
       (-256 sample^2), against "the variances never become negative".
     - The plan states the positive semidefinite argument for register
       values of 0 or more, and the interface gives the three registers'
       range as 0 or more and says that a negative value is not clamped. The
       RTL is not changed: a negative variance or noise is outside the
       filter's function.
     - reading
   * - RS30
     - medium
     - A slew queued for the epoch start at which lb_adc_en ends ranging
       (the first epoch after a calibration epoch whose CAL_EN was cleared)
       meets both "a slew running when ranging goes off ends with it" and
       "a slew not yet started waits".
     - The plan says that a slew, like the replicas, starts only at an epoch
       start at which ranging is on in that cycle, with lb_adc_en as it
       stands in cycle 0, so such a slew waits and runs whole at the restart.
       The RTL does so.
     - ``make slew-filter`` (run ``slew_restart``)
   * - RS31
     - low
     - "After you turn ranging on again you must write the slews again" can
       double a slew that was kept across the stop, when the rewrite comes
       after the epoch start at which the replicas start.
     - The plan tells you to write the slews again before that epoch start,
       where a write replaces a kept slew, and says that a later write adds
       to it.
     - reading
   * - RS32
     - low
     - With a negative P_ii near -2^39 and a large Q_i, the serial
       multiplier's limit changes the time update's result, against "the
       limit changes no result".
     - The plan states the claim for P_ii and Q_i of 0 or more (RS29).
     - reading
   * - RS33
     - low
     - A gap within 2,047 epochs of a multiple of 2^32 (about 5 days) leaves
       the ring's entries valid, and a pair can match a prediction that old.
     - Not changed in the RTL. The plan states it beside the gap's modulo
       and tells you to write LOAD after ranging has been off for days.
     - reading
   * - RS34
     - low
     - The 6 inner LSBs added to each variance are 1.5 x 2^-22 sample^2, not
       2^-22 as stated.
     - The plan gives 6 x 2^-24 sample^2, 2.3% of one ``KF_R_*`` LSB.
     - reading
   * - RS35
     - low
     - The discriminator's "about 800 cycles" at 48 taps and N = 16 disagrees
       with its own budget rows, which give 868.
     - The plan says about 870 cycles.
     - reading

Release 2.3
-----------

A sixth fresh reader, given the statement of work and the repository at
commit f6293c9, read release 2.3's changes: the filter's residual kept in its
column register (the whole sequencing of the filter, its multiply-accumulate
unit and adder), the least set size of inferred gates, the new floorplan
sizing, the floorplan check and the documents' statements on them, against
the run logs of run 56. The reader ran the filter unit of release 2.3 beside
release 2.2's, every port compared in every cycle, over the unit's own random
runs and over runs with aborted updates (4,383 aborts), core resets at random
cycles (1,291 inside a run) and back-to-back starts, with a monitor of which
value each column register held when it was read: no difference from release
2.2 and no wrong read, while a deliberate swap of the residual's and K_a g_a's
slots was caught. Not read: the rest of the plan and of this review, the ring,
the view libraries and the unchanged parts of the integration notes. Not run:
synthesis, layout, sign-off, gate-level or scan simulation and equivalence.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - what was done
     - covered by
   * - RV1
     - medium
     - The die crosses the goal when the cells at scan size grow 0.94% past
       release 2.3's, and because an aligned top row comes only every fifth
       row, the sized utilization steps between about 43.8% and 45% with the
       netlist's size, while the floorplan check's band starts at 44.0%.
     - The plan and the run record state the headroom and the steps. The
       script is not changed in this release: run 56 sits at 45.0% sized and
       passes the check.
     - reading; ``make check-floorplan``
   * - RV2
     - medium
     - Row DR7 still gave a 15 um core margin.
     - Row DR7 gives the 10 um margin and run 56's routing.
     - reading
   * - RV3
     - low
     - 2,001.80 by 1,334.54 um is 2,671,482 um2, not 2,671,502, and run 58's
       die is 2,689,605 um2.
     - Corrected in the README, the plan, the integration notes and the run
       record.
     - sign-off's die_area_um2
   * - RV4
     - low
     - The run record's dies at 15, 12 and 10 um margins came from no model of
       the committed script.
     - The record gives the figures of a model that reproduces run 56's die,
       for release 2.3's netlist.
     - reading
   * - RV5
     - low
     - The 45.6% placed utilization was put down to port buffers and ties;
       it is repair's upsizing of cells that keep their names (45.1% at
       synthesized sizes).
     - The record and the plan say so, and the check's line says that it
       counts placed sizes.
     - ``make check-floorplan``
   * - RV6
     - low
     - The margin's track count mixed the routing directions and was not
       derived from what runs there.
     - The plan derives it from the AHB pins' overhang over channel C, per
       layer and edge, with run 56's busiest cross-section.
     - reading
   * - RV7
     - low
     - The row alignment misses by up to 1.18 um on run 56, not within
       0.7 um.
     - The script's comment and the plan give the misses.
     - reading
   * - RV8
     - low
     - The filter unit's comparison never ran aborted updates, a reset inside
       a run or back-to-back runs, the orders on which the residual's sharing
       of the column register rests.
     - ``make kalman-unit`` follows its 20,000 random runs with 10,000 runs
       of aborted updates (1,840), core resets inside a run (1,494) and
       back-to-back starts (3,265), 0 differences in 30,000. ``make
       kalman-unit-cases`` shows three bad filters that pass the random runs
       and fail the added ones. Each update rebuilds its column before it
       reads it, so these runs check the sequencing around the residual; the
       random runs check the residual's own cycle.
     - ``make kalman-unit``, ``make kalman-unit-cases``
   * - RV9
     - low
     - The README's spare target of 1 to 2% disagreed with the flow's cap of
       2.2%.
     - The README gives both, each with the area it is counted on.
     - reading
   * - RV10
     - low
     - The integration notes said that synthesis gates every enable group;
       81 bits in small sets stay ungated.
     - Corrected.
     - reading
   * - RV11
     - low
     - The plan's clock tree paragraph gave release 2.2's pin and band
       coordinates.
     - It gives run 56's.
     - reading

Not yet reviewed
----------------

The trunk and the strap-end supply pins of release 1.1, and the flow changes
of release 1.2, were read in the round of releases 1.3 and 1.4. The changes
that answer rows RS19 and RS21 were read with release 2.1. The RTL, the tests and
the layout of release 2.2 were not read by a fresh reader, only the plan's
changed parts. Of release 2.3 the RTL change, the flow changes and the
documents' statements on them were read (above); the layout itself was not
reviewed beyond its logs.
