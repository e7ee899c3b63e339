Placement without timing
========================

Placement's own timing-driven repair adds most of the 5,200 cells between the 32-tap netlist and
the placed design. To see what they buy, the design was placed once more with timing-driven
placement off (``GPL_TIMING_DRIVEN=0``) and taken on to the final stage, with every other setting
as in the flow::

  Summary: core_clk slow setup   -0.729    -10.342  15944      (placed)
  Summary: core_clk slow setup    0.380      0.000  15944      (final, extracted)

==============================  ===============  ==============
Figure                          Timing-driven    Untimed
==============================  ===============  ==============
Placed cells                    40,961           38,126
Final cells (no taps or fill)   41,634           39,503
core_clk WNS at placement       +0.709 ns        -0.729 ns
core_clk WNS at the end, ss     +0.943 ns        +0.380 ns
==============================  ===============  ==============

The untimed placement saves 2,100 cells, but it misses the clock by 0.73 ns at placement, past the
-0.61 ns that the flow aims at for that stage, and it leaves under half the final margin. The flow
keeps timing-driven placement. The figures at the end are from the flow's own report on the
extracted design, not from sign-off, which was not run on the untimed layout.