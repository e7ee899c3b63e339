Supply pins at the strap ends
=============================

Run 22 signed off an IR drop of 0.036% that a chip top cannot reproduce. The block's supply pins
were the full met5 straps, and sign-off feeds a net over its block pins on their highest layer, so
every strap was fed along its whole length. The block routes signals on met5 as well, so a top can
reach the straps only at the die edges, and the integration notes could give only a hand estimate
of the end-fed drop (0.18%).

Change
------

``flow/pdn.tcl`` no longer makes the met5 straps pins. It extends each strap across the margin to
the west and east die edges, and the grid builder pins each strap end there as a 1.6 by 1.6 um
met5 square: 94 pins for VDD and 96 for VSS, 47 and 48 on each edge, at the straps' old heights.
The west and east signal pins are met3, so no spacing changed. The strap widths and pitches are
as before. The plan (section Floorplan, Power grid) gives the block 1.0% of the specification's
3% per rail and leaves 2.0% to the top. The included limits already set ir_drop_pct, and
validation refuses a second, tighter value under ``[limits]``, so ``signoff/twtt.toml`` holds the
share as a goal on the ir_drop_pct figure.

Grid run
--------

The flow was rebuilt from synthesis at commit 2800c9f (``make final``, ``make views``), and
sign-off ran the groups power, ir, grid, routing, placement, macros and antenna, then drc and lvs,
then power, ir and goals with the goal of commit 391a560. Every group that ran passed::

  PASS  ir           2 of 2 items passed, 123 s
        note: static, with ideal supplies: VDD over its 94 pin shapes on met5; VSS over its 96 pin shapes on met5
  drop/VDD  0.14889 % (at most 3), 2.68 mV at u_hist.u_hist_rx1.u_sram (1079.83, 232.75)
  drop/VSS  0.14111 % (at most 3), 2.54 mV at u_hist.u_hist_lb1.u_sram (1079.83, 1113.65)
  ir_drop_pct pass 0.14889 (at most 1)
  PASS  lvs          11 of 11 items passed, 216 s
  PASS  drc          3 of 3 items passed, 398 s

The routing check found no router marker, no open and no short, and the antenna check found
nothing. The worst drop lies under the middle history macros, the point farthest from both edges.
The drop is four times run 22's and a little under the plan's estimate of an evenly loaded strap
(0.18%). The macros draw two thirds of the power, and four of the six sit at the west and east
edges, close to the pins.

=============================  =======================  =======================
Figure                         Run 22                   Grid run
=============================  =======================  =======================
Feed                           95 full met5 straps      190 strap ends on met5
Power at tt                    62.15 mW                 62.12 mW
IR drop, VDD                   0.035% (0.622 mV)        0.149% (2.68 mV)
IR drop, VSS                   0.036% (0.641 mV)        0.141% (2.54 mV)
Limit on ir_drop_pct           3%                       1.0% (goal), 3% (limit)
=============================  =======================  =======================

Current density is reported by sign-off and not judged. From ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` the densest segments lie on the outermost met4 straps, beside the edge
macros: 2.41 mA at x = 20.81 um on VDD and 2.44 mA at x = 1,970.25 um on VSS, 1.5 mA per um of
width. The pins
carry 18.8 mA on the west edge and 15.7 mA on the east edge for each net, and at most 2.1 mA
(VDD) and 2.3 mA (VSS) through one pin.

The abstract ``build/twtt/handoff/twtt.lef`` shows VDD and VSS as met5 squares at x = 0 to 1.6 um
and x = 1,985.88 to 1,987.48 um only, 94 and 96 of them, with li1 and met1 to met5 blocked over
the whole die as before. The 163 signal pins are where run 22's abstract has them.

Not checked
-----------

- The layout is a rebuild, not run 22's database. Synthesis gave 31,505 cells against run 22's
  31,499, and placement 36,988 against 36,976. Timing, clocks, electrical and the other logic and
  function groups were not run by sign-off on it, and neither were the own checks. The flow's own
  report gave +1.110 ns setup at ss and +0.140 ns hold at ff.
- The committed views were not updated, so the rebuilt check fails until the abstract and models
  are written again from the layout that is signed off.
- A feed from one edge alone was not run. The plan's hand estimate for it is 0.72%.
- The SRAMs have a typical view only, so the power and the IR drop are estimates.

Run 23
------

The same grid was rebuilt from a clean build folder at commit 49d71a6 with the flow's fixed thread
count, the views were written again, and sign-off ran whole (``--record``). It passed every check
but the new power goal: SIGNOFF OPEN, 29 passed, open: goals (power_mw 62.12 mW against 60.1 mW,
listed in ``signoff/pending``). The IR-drop goal passed. Every own check passed, with core_clk
insertion 3.411 ns and skew 0.354 ns, idle power 12.8% at ss and the boundary check within 7.8 ps.
Run 23 is the reference layout of the clock trunk's and the power record's comparisons.
