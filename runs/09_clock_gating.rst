Inferred clock gates
====================

Synthesis was run with clock-gate inference on (``SYNTH_CLOCK_GATING=1``), using
``sky130_fd_sc_hd__sdlclkp_1``. It put in 296 gates for 2,661 register bits, beside the 12 gates
that the correlator instantiates::

  module twtt: 296 clock gates for 2661 bits, of which 0 keep a multiplexer; no gate for 42 bits
  in small sets and 999 with a late or untimed enable; 138 register bits are kept

Synthesis ties the test enable of each inferred gate to a constant 0. The scan swap now moves
every such enable onto scan_mode (296 moved in this run), so that scan shift clocks every flop
behind a gate. The equivalence job reads the hints that synthesis writes, takes clock gates as
enables and holds scan_mode and scan_en at 0. The gated netlist was proved equal to the RTL in
5 s.

=================================  ==============  ==============
Figure                             No inference    Inference on
=================================  ==============  ==============
Synthesized cells                  35,684          32,760
Synthesized area (um2)             1,888,674       1,871,653
Slack by the synthesis estimate    +0.01 ns        +0.02 ns
Flops behind clock gates           29.5%           61.4%
Core (um)                          1968 x 1297     1953 x 1284
Logic band at the west edge (um)   464.4           450.8
Detailed placement                 legal           failed
=================================  ==============  ==============

The gated share of 61.4% was measured on the synthesized netlist (5,117 of 8,335 flops), because
the layout did not get past placement. The flops left ungated are mostly in the Kalman filter
(1,885), the front end (537) and the two elastic buffers (220 each). The filter's registers do
have enables, but synthesis judged them late and kept their multiplexers, so 85% is out of reach
until those enable paths are shortened.

Placement failed in the capture fences::

  [INFO DPL-0034] Detailed placement failed on the following 11 instances:
  [INFO DPL-9533] By their widths alone, 289 um^2 of cells find no place in the free pieces of rows.

The core is sized from the cell area, so 4% less area made the logic band 13.6 um shorter. Each
fence is 34.8 um wide and 220 um tall, so both need 440 um of rows at the west edge, and the
macro halos leave 430.8 um there. The loopback fence lost its lowest rows under the halo and
overlapped the receive fence by 2.4 um. A second run cut each fence's reach above and below its
lanes to the 43.7 um that fits, which filled the fences to 75%, and detailed placement failed
again on 21 instances (526 um2).

Inference is therefore off in the flow (``SYNTH_CLOCK_GATING ?= 0``) until the floorplan
gives the fences room. A band tall enough for both fences at 45% utilization would need the
fences to hold fewer cells or to be wider than the 50 um reach allows, since a taller core
drops the placed utilization to about 43%, below the floorplan check's 44%. The sign-off
configuration must also hold scan_mode at 0 under ``[[inserted]]`` once inference is on,
because the routed netlist then has scan_mode on gates where the synthesized one has a tie.

Reset warnings of synthesis
---------------------------

Synthesis warns of two pulses in the elastic buffer's write-side reset, in both builds::

  [SV-265] elastic_buffer.sv:23: a change of scan_mode reaches a clock, set or reset of wr_alive
  by two ways that act against each other; simulators and cells may see a pulse
  [SV-265] reset_sync.sv:9: a change of core_clk turns a clock, gate, set or reset of stage1 and,
  by way of a register or latch, turns it back; the pulse may be too short for cells

Neither is a hazard in operation, so the RTL is unchanged. scan_mode reaches the write-side
reset through the buffer enable's bypass and through the reset_sync output select. It is held at
0 in the functional mode and at 1 in test, so it changes only on entry to or exit from test, and
every order of the two paths then ends either in reset or in a state that the port reset after
test defines. The second warning was reproduced on the buffer alone with its enable register on a
reset_sync of the read clock. A core_clk edge could raise the enable while the core reset
synchronizer's second stage falls and clears the enable again. That stage can fall at an edge
only when its first stage is 0 and it is 1, which no reset reaches (the stages are cleared
together and released in order), only a scan load followed by a return to the functional mode
without a reset.
