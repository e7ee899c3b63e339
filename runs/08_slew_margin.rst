Slew margin
===========

Once the front end read the over-range lanes, a new placement and route gave one net whose slew
at the slow corner passed the flow's own report but not sign-off, whose extraction carries about a
tenth more wire load than the flow's estimate::

  FAIL  electrical   slew/func/ss_100C_1v60: 7 pins over; worst _38010_/A 1.124 ns (at most 1),
                     rebuffer6177/Y 1.123 ns (at most 1)

The flow's slew and load repairs now keep 20% of each limit in hand (``SLEW_MARGIN`` and
``CAP_MARGIN``). The layout was rebuilt from placement on, with no other change.

=============================  ==========  ==========
Figure                         No margin   20% margin
=============================  ==========  ==========
Pins over the slew limit, ss   7           0
Placed cells                   41,108      41,107
Setup slack, ss (sign-off)     +1.257 ns   +0.810 ns
Hold slack, ff (sign-off)      +0.111 ns   +0.114 ns
=============================  ==========  ==========

The setup slack moved with the placement, which the repairs inside timing-driven placement shape
too, and it stays well above zero.

A whole sign-off run on this layout then passed 25 checks, among them slack, clocks, electrical,
routing, antenna, power, ir, rtl, equiv, crossings, DRC and LVS::

  figures: setup_slack_ns=0.810292 hold_slack_ns=0.113858 power_mw=82.16 ir_drop_pct=0.036
           clock_latency_ns=2.362 clock_skew_ns=0.255 placed_cells=42100 drc_violations=0

It failed the bench (one case, an occupancy that differs from the model by one), and with it
coverage, mutants and gate simulation, and the record, which takes a run with ``--record``. The IR
drop is fed over every met5 pin of the block, not over the chip's own supply points, so it is a
lower bound.
