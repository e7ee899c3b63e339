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
too, and it stays well above zero. Only electrical, slack and clocks were run again on the new
layout.
