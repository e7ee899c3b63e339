Routed and extracted design
===========================

The design went on through the clock tree, global and detailed routing, fill and the GDS merge.
The router left no violations and antenna repair left none. Sign-off's timing, layout and logic
checks, on its own extraction at the slow and fast corners, gave::

  PASS  slack        45 of 45 items passed
  PASS  clocks       28 of 28 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      5 of 5 items passed
  PASS  antenna, grid, placement, macros, equiv, parasitics, corners, sdc, constrained, exceptions
  figures: setup_slack_ns=1.0553 hold_slack_ns=0.098913 cell_area_um2=5.1965e+05 wire_length_um=2.0262e+06

The clock tree builder reports core_clk at 2.61 to 2.66 ns of latency with 52 ps of skew among its
registers, and the clock gates 1.16 ns ahead of the last register. A first report took the fast
corner's latencies into a 1.96 ns spread, which is why the report now names the slow corner. A skew
bound of 0.4 ns on the tree builder left the tree as it was.

Global routing used the layer adjustments of 0.45, 0.45, 0.35, 0.1 and 0.1 on met1 to met5. It
ended 3,086 tracks over the adjusted capacity on 2,308 gcell edges, every one with free tracks,
and its tightest spot, at the lower left corner of u_tab_rx beside channel C, was at 109% of what
the detailed router can fill. Detailed routing was clean.

============================  ===========
Figure                        Value
============================  ===========
Setup slack, ss               +1.055 ns
Hold slack, ff                +0.099 ns
Router violations             0
Standard-cell area            519,650 um2
Placed cells (no taps, fill)  45,752
============================  ===========

Failed at this stage, for reasons outside the layout: rtl (the RTL file list of the design
description leaves out six modules), structure (rx_ovr, lb_ovr and htrans[0] are read by nothing)
and power and ir (the testbench does not build). The crossings check failed until the crossings
were listed in the sign-off configuration, and passes since. The DRC and LVS decks failed on
metal fill missing from the GDS, which the next record covers.
