Power by group and unit
=======================

Release 1.1 aimed at 15.9 mW of standard-cell power at full load and 2.0 mW idle at ss_100C_1v60
(release 1.0: 17.67 and 2.26 mW), and at 60.1 mW over the whole workload at tt (62.15 mW). None of
the three was met. ``make power-breakdown`` now splits the two windows of the idle-power check by
group, by unit and by clock cell type, at ss and tt, and checks that every table sums to the power
report within 0.5%. Its bad input is ``tests/cases/power_breakdown/undumped_window.txt``.

Where the power goes
--------------------

Standard-cell and SRAM power by group, in mW, run 22 (release 1.0) against run 25 (release 1.1).
Leakage is included in each group and is 0.26 mW of standard cells at ss and nearly none at tt. The
SRAM figures come from their typical view alone and are estimates:

==========================  =======  =======  =======  =======
group, ss_100C_1v60         full 22  full 25  idle 22  idle 25
==========================  =======  =======  =======  =======
clock network                 7.831    9.140    1.619    1.652
sequential                    6.861    6.864    0.454    0.454
combinational                 2.974    2.959    0.190    0.190
standard cells               17.665   18.962    2.264    2.296
SRAM macros (estimate)       12.271   12.271    0.172    0.172
==========================  =======  =======  =======  =======

==========================  =======  =======  =======  =======
group, tt_025C_1v80         full 22  full 25  idle 22  idle 25
==========================  =======  =======  =======  =======
clock network                 9.635   11.226    1.953    1.996
sequential                    8.646    8.643    0.408    0.409
combinational                 3.591    3.568    0.101    0.099
standard cells               21.871   23.435    2.463    2.504
SRAM macros (estimate)       12.271   12.271    0.172    0.172
==========================  =======  =======  =======  =======

By unit at ss and full load on run 22, the clock tree's buffers and inverters drew 6.17 mW, the
correlator 5.77 mW (its 2,368 tap registers behind the group gates clock in every sample), the front
end 2.00 mW, the receive buffer 0.82 mW and the filter 0.71 mW; every other unit drew under 0.6 mW.
Idle, the tree drew 1.29 mW, the register file 0.26 mW and the epoch timer 0.14 mW, which run on the
free clock in both windows. By cell type the clock network's switching power, that of the wires and
of the clock pins of gates and registers behind open gates, was 4.33 mW of its 7.83 mW. Cells with
no unit in their name are given the unit that most of their loads belong to, so the unit table is
an estimate by connectivity.

What was tried
--------------

Each lever was judged on a routed trial layout by the idle-power check at ss (full load and idle):

.. list-table::
   :header-rows: 1

   * - change
     - full load (mW)
     - idle (mW)
     - other effect
   * - none (run 23, release 1.0's flow with the new supply pins)
     - 17.636
     - 2.261
     - core_clk insertion 3.411 ns
   * - clock buffers of drive 2 and 4 allowed to the tree builder
     - 17.608
     - 2.215
     - insertion 3.957 ns, over the 3.5 ns limit
   * - the same without non-default rules on the tree
     - 17.620
     - 2.219
     - insertion 3.989 ns
   * - data-path cells sized down with all spare setup slack
     - 17.567
     - 2.264
     - setup slack of the flow from 1.11 to 0.52 ns
   * - inferred gates of up to 16 registers, against 8
     - not recorded
     - not recorded
     - insertion 3.743 ns, over the limit
   * - the designed core_clk trunk (run 25, ``runs/18_clock_trunk.rst``)
     - 18.962
     - 2.296
     - insertion 2.953 ns, skew 0.278 ns

The clock network's switching power stays at 4.3 to 4.6 mW whatever its buffers, since it is the
capacitance of the clock pins and wires that the gates and registers need. Its buffers' internal
power moves with their number, and the sequential group is the registers' own clock power behind
open gates. Together they leave no route to 15.9 mW through the layout. Fewer clock pins toggling
would need coarser or more selective enables, which is a change of the RTL, frozen for this release.

Release 1.1 keeps the designed trunk for its insertion margin (0.55 ns against 0.09 ns) and pays
1.30 mW at full load and 0.03 mW idle at ss for it, and 1.46 mW over the workload at tt (63.61
against 62.15 mW). The three power aims and the goal stay open (``signoff/pending``).

Not checked
-----------

- lb_adc_en still reaches its pin through repair buffers; moving its flop beside the pin was not
  tried. It toggles once an epoch, so its power is negligible, and its output slack is +1.90 ns.
- Inferred gates sized down by load were not tried: release 1.0's flow left 326 of them at
  sdlclkp_2, and run 25 keeps all 736 at sdlclkp_4 (1.69 against 1.66 mW at full load).
- Glitch power is not counted, since the dumps come from runs without cell delays.
