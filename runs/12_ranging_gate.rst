Ranging gate
============

The idle-power ratio stood at 36.9% against the specification's 15%. A breakdown of the idle
window by instance (typical corner, the workload's idle activity on the routed netlist) put most
of the standard-cell power in the core_clk tree above the 397 inferred leaf gates::

  tree buffers and inverters       4.3 mW
  buffer entries (rx and lb)       1.1 mW
  all other cells                  2.2 mW
  standard cells in idle           7.6 mW, against 20.6 mW at full load

A first ranging gate (run 10's record) had failed the testbench on the first epoch. Debug prints
in a copy of the top showed the correlator dumping after epoch 0 with ``dump_valid`` low: the gate
had been shut through the start of epoch 0, so the correlator's first swap after reset came only
at epoch 1, and the dump of epoch 0, the first real one, was dropped as the one after reset. The
gate's window now also opens at reset and closes at the first solution. With that, all eleven
runs passed, with the correlator behind the gate and on the free clock alike.

The correlator stays on the free clock, since its group gates already stop it between epochs.
Inferred gates behind the ranging gate put two gates in series and raised core_clk insertion to
4.40 ns, so synthesis now infers none there (``SYNTH_CLOCK_GATE_EXCEPT``). The registers of those
units then load through multiplexers, which costs cells and full-load power but leaves each
register behind one gate.

==============================  ============  ==============  ===============
Figure                          Run 16        gate, nested    gate, one level
==============================  ============  ==============  ===============
Synthesized cells               29,874        29,907          34,400
core_clk insertion, ss          3.22 ns       4.40 ns         3.27 ns
core_clk skew, ss               0.36 ns       0.32 ns         0.26 ns
core_clk setup slack, ss        +1.270 ns     +0.751 ns       +1.152 ns
Flops behind clock gates        92.3%         not measured    94.2%
Standard cells, full load       20.6 mW       not measured    36.2 mW
Standard cells, idle            7.6 mW        not measured    4.3 mW
Idle over full load             36.9%         not measured    11.9%
==============================  ============  ==============  ===============

The larger netlist then missed the floorplan check's utilization bound (46.6% of the free core
area, against 44 to 46.5%), because the search for a grid-aligned top edge could take two rows
off the sized core. The search now only adds rows, which gives 45.2%.

Clean checkout
--------------

``make signoff`` was then run in a fresh clone of commit 234641f, with an empty HOME and no build
folder, and rebuilt everything from synthesis to the hand-off views before judging it::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS twtt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  idle_power: PASS, idle power 11.3% of full load, within 15%
  SCAN PASS
  XCHECK PASS

The record check found all 20 recorded figures within 2% of run 17's, so the flow repeats. The
lock check had nothing to compare there, since that clone had no locked files beside it.
