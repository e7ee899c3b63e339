Inferred clock gates in place
=============================

Run 9 left clock-gate inference off, because the gated netlist did not fit the capture fences and
because synthesis left every register on an asynchronous reset ungated. Both causes were found
and fixed, and the gates are now on in the flow.

Registers on an asynchronous reset
----------------------------------

Synthesis of the whole block gated 5,117 of 8,335 flops, while the filter synthesized alone
gated 98% of its own. Synthesis runs on variants of the constraints showed the cause. With every
input given an input delay, the block gated 5,183 bits by inference; with the functional
constraints it gated 2,607::

  module twtt: 290 clock gates for 2607 bits, of which 0 keep a multiplexer; no gate for 42 bits
  in small sets and 1014 with a late or untimed enable

Two things each blocked the gates of every register whose clear comes from a reset synchronizer:
the reset ports' set_max_delay and set_false_path -hold, and scan_mode, which reaches the clears
through the synchronizers' scan bypass and has case analysis but no input delay. Synthesis now
reads ``flow/synth.sdc``, which times the three asynchronous resets and scan_mode as inputs of
their domains. The sign-off constraints keep their bounds and are unchanged in effect.

Capture fences
--------------

The gated netlist is 4% smaller, so the core and the logic band shrink with it, and the two
fences, which held the buffer entries as well, no longer fitted the west edge. The fences now hold
the capture flops and the write pointer (32 instances each) and the entries place freely. No
lane's timing runs through an entry.

Clock gate cell
---------------

With sdlclkp_1 as the inferred gate, core_clk insertion rose to 3.94 ns at the slow corner, over
the 3.5 ns limit. sdlclkp_2 gave 3.11 ns and sdlclkp_4 2.99 ns, and sdlclkp_4 is now the flow's
gate.

=============================  ==============  ==============  ==============
Figure                         Run 11          sdlclkp_1       sdlclkp_4
=============================  ==============  ==============  ==============
Synthesized cells              35,731          30,310          29,921
Final cells (no taps, fill)    41,107          35,911          35,284
Flops behind clock gates       29.5%           92.3%           92.0%
core_clk insertion, ss         2.61 ns         3.94 ns         2.99 ns
core_clk skew, ss              0.27 ns         0.40 ns         0.25 ns
core_clk setup slack, ss       +0.927 ns       +1.012 ns       +0.374 ns
Idle over full-load power      73.4%           41.9%           36.4%
=============================  ==============  ==============  ==============

The slack and insertion figures are the flow's final report and the project's clock script; the
power figures are the project's power script on the workload's windows, typical corner.

Idle power
----------

The idle ratio is still 36.4% against 15%. In the idle window the clock network takes most of the
standard-cell power, because the tree above the 409 leaf gates keeps toggling::

  idle_power: idle window, 7.339 mW of cells; load window, 20.163 mW of cells

The architecture's cure is a gate high in the tree in front of the ranging units. A first try,
with the gate opened by ranging, the epoch's processing window and the register strobes, was
taken out again after seven of eleven testbench runs failed on the first epoch: no dump was
written after epoch 0, so no solution followed. The cause, found in run 17
(``runs/12_ranging_gate.rst``), was that the gate stayed shut through the start of epoch 0.
