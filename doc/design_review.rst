Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the statement of work and the plan. Each worked concrete cases
through it and reported only faults that a failing case could show. The plan
was then fixed. A second reading of the plan followed, and its cases are listed
after the first round's. The changes made after that, up to run 17, had a
review of their own, and so did the changes from run 17 to release 1.0, whose
points close this document. In the tables of failing cases the last column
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
     - The core sits 15 um inside the die with no rows in the margin, and the
       west history macros are mirrored to face channel A (at least 25 um).
     - floorplan check in CI; routed design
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
     - open. It needs a testbench run that asserts core reset at each phase
       of core_clk with the gate closed, planned for the next release, when
       the testbench may change.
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

Not yet reviewed
----------------

Release 1.1 replaced the tree builder's core_clk tree with a trunk designed from
the floorplan and padded leaves (the plan's clock tree paragraph), and moved
the block's supply pins to the ends of the met5 straps. Neither change has had
a review reading yet. They are listed for the next round, with the clock
structure behind the ranging gate.
