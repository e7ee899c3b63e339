Release 1.4: metal-only ECO of release 1.3
==========================================

Release 1.4 of ``twtt`` is commit 4a4077f. It is a metal-only ECO of release
1.3 (commit 28c6b65, run 40). The tap upper gates take scan_en in place of
scan_mode as their test enable (review row RR5), so that their carry and sign
terms act in capture and a stuck-at fault in them can be detected. No tag
marks it.

How it is built
---------------

``rtl/`` and the layout flow stay as release 1.3 froze them. The RTL change
stands as ``eco/rr5_test_enable.patch``, which make applies to a copy of
``rtl/`` (``make eco-rtl``); ``eco/design.json`` names the copy for sign-off,
and the own RTL checks read it. ``make eco-base`` extracts commit 28c6b65
into the build folder and builds release 1.3's routed database there.
``flow/eco_test_enable.tcl`` then works on that database (run 41):

- it finds the 64 upper gates, scan_en's tree (677 nets, through buffers and
  inverter pairs, keeping only the nets of scan_en's own polarity) and the 51
  spare clusters, by query;
- it gives each gate the nearest cluster, takes that cluster's buf_8 (five
  gates or more) or buf_2 off its tie, feeds it from the nearest load pin of
  scan_en's tree, and moves the gates' SCE pins from scan_mode's tree onto the
  buffer's output;
- it destroys the wires of every net whose pins changed, reroutes them by
  incremental global and detailed routing, and lays the metal fill again.

The flow's report and GDS steps then run on the result as a flow variant of
their own (``eco``).

.. list-table:: Spares used (``make spares`` on run 41)
   :header-rows: 1

   * - cluster
     - cell
     - place (um)
     - fed from
     - gates
   * - spare_01
     - buf_2
     - 70.84, 508.64
     - net6525
     - 1
   * - spare_02
     - buf_8
     - 212.06, 508.64
     - net5161
     - 8
   * - spare_03
     - buf_8
     - 370.30, 508.64
     - net5256
     - 10
   * - spare_04
     - buf_8
     - 515.66, 508.64
     - net5245
     - 8
   * - spare_05
     - buf_8
     - 653.66, 508.64
     - net5288
     - 6
   * - spare_15
     - buf_2
     - 93.38, 669.12
     - net5195
     - 2
   * - spare_16
     - buf_2
     - 227.24, 669.12
     - net5176
     - 4
   * - spare_19
     - buf_8
     - 650.44, 669.12
     - net6161
     - 7
   * - spare_20
     - buf_2
     - 782.00, 669.12
     - net5001
     - 3
   * - spare_33
     - buf_8
     - 653.66, 829.60
     - net6221
     - 8
   * - spare_34
     - buf_8
     - 793.50, 829.60
     - net5085
     - 7

Each new net is named ``eco_scan_en_spare_NN``. The ECO rerouted 45 nets by
its own count (the 11 new nets, the 11 feeding nets, the 11 tie nets and the
12 nets of scan_mode's tree that lost loads); sign-off's frozen check counts
46 rerouted nets against release 1.3's DEF, and no cell added, removed,
resized or moved. The router reported no violation. Five cells of scan_mode's
tree now drive nothing: rebuffer1000 (clkinv_4), rebuffer986 (buf_2), input916,
rebuffer997 and antload22 (buf_1). They stay in place, because the ECO uses
spare cells only (review row SR3).

The new branches drive 1 to 10 test enables each. At ss their worst slew is
0.259 ns, at u_corr.g_group[1].u_group.g_tap[3].u_tap.u_gate_high_q's SCE pin,
against the limit of 1.0 ns, by OpenSTA on the hand-off netlist with the ss
parasitics. Sign-off's electrical check found no slew, capacitance or fanout
over its limit on any net in either mode.

Runs
----

``signoff run signoff/twtt.toml --record`` on run 41 gave SIGNOFF PASS
(31 checks, frozen among them) and wrote ``runs/signoff.csv``::

  PASS  frozen       4 of 4 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: levels, faults, record

The frozen check compared run 41 with release 1.3's DEF, rebuilt from commit
28c6b65: base layers, pins, pin order and outline unchanged, and the figures
cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 46.
The equivalence check compared run 41 with the synthesis of the patched RTL
(35,070 cells against release 1.3's 34,396, because synthesis maps the
changed ports anew), and the RTL check with the patched RTL. Every own check
passed on run 41, the reset phase run included.

Release runs
~~~~~~~~~~~~

Both runs started from a fresh clone of 4a4077f beside the locked files, with
an empty build folder and an empty HOME. ``make signoff`` extracted commit
28c6b65, built release 1.3's layout from it, patched and synthesized the RTL,
ran the ECO, the final report, the GDS and the hand-off views, then sign-off
and the own checks, and ended with exit status 0 after 2,640 s::

  eco-base: release 1.3 from commit 28c6b65
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  frozen       4 of 4 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 32 passed; not applicable: levels, faults
  RESET PHASE PASS
  make signoff: clock_tree: AIM MISS insertion 3.090 ns over the aim of 3.000 ns
  make signoff: idle_power: AIM MISS full_load 17.256 mW over the aim of 15.9 mW

The rebuild repeated run 41 exactly: the rebuilt views equal the committed
ones and the record check holds all 20 figures of run 41.
``signoff run signoff/twtt.toml --release`` then judged the same build under
the release bars and gave SIGNOFF PASS (32 checks, frozen, lock, rebuilt,
goals and record among them) after 1,014 s.

``make ci`` from another fresh clone of 4a4077f, with an empty build folder
and HOME, passed its 7 steps in 520 s. ``make check-scripts`` on the release
tree passed 32 of 32: every own check failed on its bad input and passed on
run 41, the capture test with all 128 faults detected.

Release 1.3 against release 1.4
-------------------------------

Figures at ss unless a corner is named. Estimates as in release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - aim or limit
     - release 1.3 (run 40)
     - release 1.4 (run 41)
   * - setup slack, func and shift
     - at least +0.30 ns
     - +0.606 ns, +5.512 ns
     - +0.606 ns, +5.390 ns
   * - hold slack, every corner
     - at least 0
     - +0.127 ns (ff)
     - +0.127 ns (ff)
   * - core_clk insertion and skew
     - 3.5 ns (aim 3.0 ns), 0.4 ns
     - 3.089 ns, 0.357 ns
     - 3.090 ns, 0.358 ns
   * - cell power at full load and idle
     - 17.406 mW; 2.0 mW and 15%
     - 17.254 mW; 1.588 mW, 9.2%
     - 17.256 mW; 1.588 mW, 9.2%
   * - power over the workload, tt
     - goal 55.0 mW
     - 49.93 mW
     - 49.93 mW
   * - per-lane spread
     - at most 0.5 ns
     - 0.301 ns
     - 0.301 ns
   * - flops behind gates, SRAM input slew
     - 85%, 0.15 ns
     - 99.0%, 0.103 ns
     - 99.0%, 0.103 ns
   * - IR drop per rail
     - goal 1.0%
     - 0.122%
     - 0.122%
   * - timing models against the netlist
     - within 10 ps or 1%
     - 5.3 ps
     - 5.3 ps
   * - die area, placed cells
     - 2,690,000 um2, 72,000
     - 2,681,090 um2, 41,955
     - unchanged
   * - spares used
     - (none asked)
     - 0
     - 11 (7 buf_8, 4 buf_2)
   * - mutants, coverage
     - 85% and 70%; 90%
     - 28 of 30, 18 of 20; 99.5%, 98.5%
     - 28 of 30, 18 of 20; 99.5%, 98.5%

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - test
     - release 1.3 (run 40)
     - release 1.4 (run 41)
   * - ``make capture-faults``: stuck-at faults on the 64 upper gates' enables
       that change the captured state (scan_mode 1, scan_en 0)
     - 0 of 128, as expected
     - 128 of 128
   * - ``make reset-phase``: core reset at each phase of core_clk with a gate
       closed, SDF at ss and ff
     - PASS: no short pulse, no register off its reset value, no macro word
       changed; 19 enable changes inside a latch window, listed
     - the same as release 1.3: PASS, 19 enable changes inside a latch window, listed
   * - locked testbench, gate simulation, equiv, rtl, mutants
     - pass
     - pass (bench on the patched RTL)
   * - scan shift through every chain, gate probe, four-state reset check
     - pass
     - pass

The reset phase run on release 1.3's netlist asserted core reset in 1,621
trials over eight sweeps (the ranging gate, the event gate, and the count gate
closed and open, at ss and ff). The shortest high pulse on any gated net was
5.865 ns (clockgate$_159/GCLK behind the ranging gate, ss, reset 1.859 ns before
the gate's clock edge), against a minimum pulse width of 0.978 ns, and no
register took a short pulse. Every gate's enable follows the asynchronous core
reset after 1.5 to 4.8 ns, so at one assertion phase in each period it changes
inside the latch's setup and hold window: 19 trials in all. The gate model
latches the enable at one instant, so it shows such a change as a whole pulse
or none, and no trial had a lasting effect. What a metastable latch would
pass is not modelled, so the hazard stands in ``signoff/pending`` with its
fix: take the enables' reset terms from the synchronous core reset.

Worst paths
-----------

``make worst-paths`` on run 41, setup at ss and hold at ff, a few of the
path groups in each mode::

  func, max: GROUP core_clk_reg_to_reg: slack 0.610 ns, from u_epoch.divide_bit[2]$_DFFE_PP_/Q to u_epoch.sched_rem[2]$_DFFE_PP_/D
  func, max: GROUP sram_write: slack 8.609 ns, from u_hist.u_tab_rx.addr_q[5]$_DFFE_PP_/Q to u_hist.u_tab_rx.u_sram/addr0[5]
  func, min: GROUP core_clk_reg_to_reg: slack 0.125 ns, from u_hist.rx_newest_epoch[15]$_DFFE_PP_/Q to u_regs.lb_result[88]$_DFFE_PP_/SCD
  func, min: GROUP core_clk_reset_recovery: slack 0.310 ns, from u_core_rst.stage2$_DFF_PN0_/Q to u_front.product_first$_DFF_PP0_/RESET_B
  func, min: GROUP sram_write: slack 0.193 ns, from u_hist.u_tab_tx.wdata_q[29]$_DFFE_PP_/Q to u_hist.u_tab_tx.u_sram/din0[29]
  shift, max: GROUP core_clk_reset_recovery: slack 5.395 ns, from core_rst_n to u_epoch.lb_adc_en$_DFFE_PP0P_/RESET_B
  shift, min: GROUP core_clk_reg_to_reg: slack 0.125 ns, from u_hist.rx_newest_epoch[15]$_DFFE_PP_/Q to u_regs.lb_result[88]$_DFFE_PP_/SCD

The ECO left every path group's worst path where release 1.3 had it. scan_en
and scan_mode are constants in both modes, so the new branches carry no timed
path. Sign-off's electrical check passed on them at every corner. The full
lists are in ``build/twtt/checks/worst_paths.*``.

Not checked
-----------

- The formal proof of the split tap runs on release 1.3's tap, not on the
  patched one. The patch changes only which port drives the upper gates' test
  enable, which the proof holds low.
- The capture test applies one capture clock with the SRAM macros held
  deselected, and forces only the upper gates' enable pins. Faults elsewhere in
  their enable cones, and timing in capture, were not simulated.
- The reset phase run checks 2,580 register bits with a reset value; the other
  6,204 have no core reset. Only core reset was asserted, with lb_fclk stopped
  and no AHB traffic during the trials.
- Paths through the SRAMs, their power and the IR drop rest on typical-only
  views and are estimates.
