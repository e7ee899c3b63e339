Designed core_clk trunk
=======================

Release 1.0 reaches core_clk's latest registers 3.40 ns after the pin (limit 3.5 ns), through seven
to ten levels that the tree builder chose. The aim of this work was a trunk designed from the
floorplan, with core_clk insertion at most 3.0 ns and skew at most 0.4 ns at ss_100C_1v60 with the
5% late derate, and less clock-tree power. Three designs were built and routed, each judged by the
project's clock-tree check on the routed layout. None met the aims, and the release keeps the tree
builder's tree. The trunk script is commit a25af99 (``flow/clock_trunk.tcl``), reverted by the next
commit.

Stage delays at ss
------------------

Every design takes the same wire from the pin: core_clk enters at the south edge at x = 725 um, and
the logic band lies between y = 441 and 905 um, 1,957 um wide. The routed paths of the designs gave
these stage delays at ss_100C_1v60 (extracted, derated)::

  stage                                      load (pF)  delay (ns)
  port and root clkbuf_16 at the pin            0.19      0.40 to 0.46
  ranging gate sdlclkp_4 at the band's middle   0.02      0.36 to 0.57
  spine clkbuf_16, one quarter of the band      0.22      0.41 to 0.51
  tap clkbuf_16, up to 8 leaves                 0.17      0.38 to 0.59
  leaf clkbuf_8, up to 14 gates                 0.08      0.31 to 0.62
  inferred gate sdlclkp_4, 8 registers          0.02      0.48 to 0.60

A register behind an inferred gate crosses six stages after the port, which adds up to 2.7 to 3.2 ns
at ss. The 3.0 ns aim leaves about 0.45 ns a stage, which the lightly loaded stages meet and the
loaded ones do not.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - design
     - insertion (ns)
     - skew (ns)
     - setup ss (ns)
     - result
   * - release 1.0, tree builder below the ranging gate (run 22)
     - 3.397
     - 0.351
     - 1.412
     - kept
   * - A: root, gate and one spine for each clock, four taps, tree builder on each tap's leaves
     - 2.28 to 3.70 (placement)
     - 1.42 (placement)
     - not routed
     - the builder balances each tap's tree alone; its trees were four levels deep, and their
       latencies ran from 0.33 to 1.79 ns with 6 to 306 sinks a tap
   * - B: own leaves of at most 14 sinks, taps of at most 8 leaves on four spine segments, delay
       buffers before the leaves of registers without a gate (commit a25af99)
     - 3.157
     - 0.897
     - 0.503
     - skew over the 0.6 ns limit; full-load power 17.833 mW and idle 2.175 mW at ss
   * - B with inverters for the root, spine and taps
     - 3.345
     - 0.972
     - 0.510
     - the inverters' input capacitance slowed each stage before them
   * - C: as B, with a stand-in buffer for every eight registers without a gate, driven by the
       leaves like an inferred gate
     - 3.390
     - 1.070
     - 0.539
     - stand-ins of spread registers (up to 0.09 pF) took 0.79 ns
   * - C with taps of 64 sinks each and the tree builder on each tap
     - 3.159
     - 1.244
     - 1.136
     - per-tap trees unbalanced again

Design B with its leaves resized after placement by estimated arrival (three rounds, a size up or
down per round) gave 3.285 ns and 1.110 ns: the placement estimate did not foretell the routed
arrivals well enough to balance by it.

Cause
-----

The skew comes from load, not from levels. Columns of the band hold 6 to 185 gates of core_clk, so
taps and leaves carry loads that differ fourfold, and a clock buffer at ss gains 0.2 to 0.3 ns from
a light to a full load. The tree builder balances every branch of one tree against the rest,
inferred gates included, by adding buffers, which is why its tree has seven to ten levels and 0.35
ns of skew. Once the trunk is fixed, each tap's tree is balanced alone, and nothing balances the taps
against each other.

The designed trunk did not save clock power either. At full load the clock tree drew 8.10 mW at ss
with design B against 7.83 mW with the builder's tree. The clock tree's power is the switching of
the gates' clock pins, the registers' clock pins behind open gates and the wire between them, which
every design must reach. With the builder allowed clock buffers of drive 2 and 4 as well (no other
change), the clock tree drew 7.79 mW but insertion rose to 3.96 ns, over the 3.5 ns limit.

What stays open
---------------

Both aims of the trunk, insertion at most 3.0 ns and skew at most 0.4 ns, stay open
(``signoff/pending``). A trunk that meets them would need the taps and leaves balanced by routed
delay, cell by cell, or fewer loaded stages, which needs the core_clk pin moved into the band or the
inferred gates moved above the leaves. Neither was tried.

Not checked: design A was judged at placement only. The figures of B and C come from routed layouts
that were not signed off.
