Release 1.3: spare cells
========================

Release 1.3 of ``twtt`` is commit 28c6b65. It puts 51 clusters of spare cells
into the base layers, so that a later fix can be made in the metal layers
alone, and holds run 40's layout, the hand-off views in ``views/`` and
``runs/signoff.csv`` recorded on run 40. The RTL is release 1.2's. No tag
marks it. The plan's floorplan section (Spare cells) derives the mix, the
amount and the pitch.

Runs
----

Run 39 was the first layout with the spares. It placed all 51 clusters, and
``make spares`` found every spare free and tied, with the farthest standard
cell 106.8 um from a cluster. Sign-off failed two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer5934/A 1.105 ns (at most 1), rebuffer1280/Y 1.105 ns (at most 1)
           fail slew/shift/ss_100C_1v60: 2 pins over; worst rebuffer5934/A 1.105 ns (at most 1), rebuffer1280/Y 1.105 ns (at most 1)
   FAIL  record       16 of 20 items passed

The record check failed because the layout had moved, as expected before a
new record. The slew miss is one net. An inv_2 (rebuffer1280) drives a
single inv_2 272 um below it, and the router took 653 um of wire to reach it.
Repair kept a fifth of each slew limit in hand (``SLEW_MARGIN = 20``), which a
detour of that size overruns. Run 39 also gave 17.438 mW of cell power at
full load at ss, above release 1.2's 17.400 mW.

Run 40 keeps three tenths of each slew limit in hand (``SLEW_MARGIN = 30``,
commit 7eeea99) and changes nothing else. ``signoff run signoff/twtt.toml
--record`` on it gave SIGNOFF PASS (30 checks) and wrote ``runs/signoff.csv``.
Its setup slack is lower than run 39's (+0.606 against +1.359 ns), because
the margin changes repair across the block and the worst path moved to the
epoch timer's schedule divider. It keeps 0.306 ns above the release's aim.

Release runs
------------

Both runs started from a fresh clone of 28c6b65 beside the locked files, with
an empty build folder and an empty HOME. ``make signoff`` rebuilt everything
from synthesis through the hand-off views, ran sign-off and then the own
checks, and ended with exit status 0 after 2,038 s::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      7 of 7 items passed
  PASS  goals        5 of 5 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 31 passed; not applicable: frozen, levels, faults
  spares: PASS
  clock_tree: PASS, insertion 3.089 ns within 3.500 ns, skew 0.357 ns within 0.600 ns
  idle_power: PASS, idle power 9.2% of full load at ss_100C_1v60, within 15%
  SCAN PASS
  XCHECK PASS
  boundary_model: PASS, 156 group figures within tolerance
  make signoff: clock_tree: AIM MISS insertion 3.089 ns over the aim of 3.000 ns
  make signoff: idle_power: AIM MISS full_load 17.254 mW over the aim of 15.9 mW

The rebuild repeated run 40 exactly: the rebuilt views equal the committed
ones, the record check holds all 20 recorded figures, and every own figure is
run 40's. ``signoff run signoff/twtt.toml --release`` then judged the same
build under the release bars and gave SIGNOFF PASS (31 checks, lock, rebuilt,
goals and record among them) after 1,066 s.

Release 1.2 against release 1.3
-------------------------------

Figures at ss unless a corner is named. Power figures that include the
SRAMs, paths through them and the IR drop rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - aim or limit
     - release 1.2 (run 38)
     - release 1.3 (run 40)
   * - setup slack, func and shift
     - at least +0.30 ns
     - +0.977 ns (func)
     - +0.606 ns (func), +5.512 ns (shift)
   * - hold slack, every corner
     - at least 0
     - +0.124 ns (ff)
     - +0.127 ns (ff, both modes)
   * - core_clk insertion and skew
     - 3.5 ns (aim 3.0 ns), 0.4 ns
     - 3.097 ns, 0.311 ns
     - 3.089 ns, aim missed, 0.357 ns
   * - cell power at full load
     - 17.400 mW plus the spares' leakage
     - 17.400 mW
     - 17.254 mW
   * - cell power in the idle window
     - at most 2.0 mW and 15% of full load
     - 1.671 mW, 9.6%
     - 1.588 mW, 9.2%
   * - the same at tt
     - (reported)
     - 8.0%
     - 7.5% (1.598 of 21.160 mW)
   * - power over the workload, tt
     - goal 55.0 mW
     - 50.10 mW
     - 49.93 mW
   * - per-lane spread on each ADC port
     - at most 0.5 ns
     - 0.288 ns
     - 0.301 ns (lb, fall)
   * - flops behind gates
     - at least 85%
     - 99.0%
     - 99.0% (153 spare flops left out)
   * - SRAM input slew
     - at most 0.15 ns
     - 0.107 ns
     - 0.103 ns
   * - IR drop per rail
     - goal 1.0%
     - 0.127%
     - 0.122%
   * - timing models against the netlist
     - within 10 ps or 1%
     - 3.6 ps
     - 5.3 ps
   * - die area
     - goal 2,690,000 um2
     - 2,671,250 um2
     - 2,681,090 um2
   * - placed cells, spares included
     - ceiling 72,000
     - 41,303
     - 41,955 (765 of them spares and their ties)
   * - spare clusters, area and reach
     - 1 to 2%, about 100 um
     - none
     - 51, 8,295 um2 (1.79% of the routed cells), 106.8 um
   * - mutants caught
     - 85% and 70%
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - testbench coverage
     - 90% of lines and branches
     - 99.5%, 98.5%
     - 99.5%, 98.5%

The spares' leakage is 5.76 uW at ss by the Liberty's cell leakage of the 51
kits, so the full-load bar is 17.406 mW.

Worst paths
-----------

``make worst-paths`` on run 40, core_clk group, setup at ss and hold at ff in
func mode::

  GROUP core_clk_reg_to_reg: slack 0.610 ns, from u_epoch.divide_bit[2]$_DFFE_PP_/Q to u_epoch.sched_rem[2]$_DFFE_PP_/D
  GROUP sram_read: slack 3.694 ns, from u_hist.u_tab_tx.u_sram/dout0[18] to u_hist.u_tab_tx.rdata[18]$_DFFE_PP_/D
  GROUP modulator_outputs: slack 4.005 ns, from u_epoch.lb_adc_en$_DFFE_PP0P_/Q to lb_adc_en
  GROUP core_clk_reg_to_reg: slack 0.125 ns, from u_hist.rx_newest_epoch[15]$_DFFE_PP_/Q to u_regs.lb_result[88]$_DFFE_PP_/SCD
  GROUP core_clk_reset_recovery: slack 0.310 ns, from u_core_rst.stage2$_DFF_PN0_/Q to u_front.product_first$_DFF_PP0_/RESET_B
  GROUP sram_write: slack 0.193 ns, from u_hist.u_tab_tx.wdata_q[29]$_DFFE_PP_/Q to u_hist.u_tab_tx.u_sram/din0[29]

The script's own estimate differs from sign-off's by a few picoseconds, and
it reports every group of both modes in ``build/twtt/checks/worst_paths.*``.

Tests
-----

Sign-off's equiv and rtl checks passed with the 153 spare flops in the
netlist: they drive nothing, so neither check took one for an unmatched
register, and no declaration of logic that the RTL lacks was needed.

Every own check passed on run 40: spares, lane spread, clock tree (limits),
gated share, idle power, SRAM slew in both modes, SRAM edges, scan shift
through all eight chains, the four-state reset check, the gate probe and the
boundary models. ``make spares`` was seen to fail on
``tests/cases/spares/untied_input.sed``. The floorplan check passed, with the
153 spare flops outside the chains and 46.1% starting utilization.

Not checked
-----------

No layout picture shows the spares at a scale where single cells can be
told apart. ``doc/spares.png`` draws each cluster's centre and reach. The
reach is measured to each cell's centre, not along routes.
