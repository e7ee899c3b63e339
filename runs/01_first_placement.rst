First placement of the full RTL
===============================

The first complete RTL (48 taps) went through synthesis, the floorplan, the scan swap and stitch,
and placement in about three minutes on 8 threads. Synthesis gave 39,905 cells, 9,549 of them
registers. Placement added 5,023 buffers of its own timing-driven repair and 155 port buffers,
for 44,883 placed cells beside 14,485 taps. The core came out at 2,021 by 1,325 um inside a die
of 2,051 by 1,364 um (1.504:1), and the free core area, once the macros and their 10 um halos are
taken off, holds the cells at 45.9%.

::

  Floorplan: standard cells 481792 um2 at scan size, macros with halos 1590241 um2
  Summary: core_clk slow setup    1.070      0.000  18396
  Summary: core_clk fast hold     0.169      0.000  18396

The floorplan check then found two faults of the flow. The lockup latch of chain 7 is made after
the power grid, so its four supply pins had no net: the stitching step now ends with
``global_connect``. The capture fences began at the core edge and reached 65 um from their pins,
past the 50 um that the plan allows, so the fence depth is now measured from the pins.

==========================  ==============  =================
Figure                      Before          After
==========================  ==============  =================
Unconnected supply pins     4               0
Capture fence reach         65.2 um         50.0 um
==========================  ==============  =================

Timing here is before the clock tree, with ideal clocks and placement parasitics. No routing was run.
