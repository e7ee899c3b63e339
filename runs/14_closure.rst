Closure after the review of the later changes
=============================================

A review of run 17 and of the changes after the plan's first review found four faults (rows LR1
to LR4 of the design review) and asked for the clock structure, power, SRAM input slew and worst
paths to be settled. This run is the whole sign-off of the layout that answers them, commit 2b43ae3,
with the own checks on the same layout.

Cause and fix
-------------

- LR1 and LR2. A replica move in the other channel's epoch was never recorded, and the replicas sat
  in reset through a calibration epoch already scheduled when CAL_EN was cleared. Each channel now
  has a move flag that invalidates its next recorded epoch after any slew, hold or reset of its
  replica, and the replicas run whenever ranging is on (RX_EN, CAL_EN or lb_adc_en). Bench runs
  slew_cross and cal_clear,ranging_restart failed on the old RTL and pass now.
- LR3. Idle epochs no longer open the ranging gate, and the filter's next run adds g epochs of
  process noise. The registers behind the ranging gate have inferred gates again, eight bits to a
  gate and kept together in placement, with the ranging gate beside the core_clk pin
  (``runs/13_nested_gates.rst``). The buffers' write sides stop behind their own gates while
  disabled, and the epoch timer's event registers moved onto the synchronous core reset, so that
  synthesis gates them.
- LR4. The prediction ring holds 32 entries of a 12-bit tag and a 21-bit wrapped prediction and
  drops entries 2,048 epochs old; the plan gives its reach against BLOCK_LEN. The bench run
  partner_reach,idle_gate failed on the old RTL and passes now. The first fix, with 32-bit tags,
  made the die 2,727,600 um2 against the locked 2,690,000; the lean ring brought it to 2,657,100.
- Power is judged at ss_100C_1v60 with tt beside it, and the check now reads a clock that a window
  leaves stopped (lb_fclk outside calibration) as stopped. Run 17's figures had counted that
  network at its full rate.
- The SRAM data and control inputs are held to 0.15 ns (plan, Floorplan), a bound a drive-4 flop
  beside the pin meets at ss, through the layout's run-time views, and judged by ``make sram-slew``.

The first whole sign-off of this structure (run 20) failed one check::

  FAIL  electrical   slew/func/ss_100C_1v60: 3 pins over; worst u_ranging_gate.u_cell/SCE 1.132 ns
                     (at most 1), antload8/A 1.132 ns (at most 1)

Moving the ranging gate to the block's edge had stretched its scan_mode and enable nets after
placement repair. The clock tree step now repairs slew and load once more after the move. This
run ended::

  PASS  clocks       28 of 28 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
          note: the design's goal.claimed (36000) is not judged; this run gives 36765
  SIGNOFF PASS twtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==============  ==============
Figure                                      Run 17          Run 21
==========================================  ==============  ==============
Setup slack, func, ss                       +1.049 ns       +1.303 ns
Hold slack, func, ff                        +0.118 ns       +0.128 ns
core_clk insertion, skew, ss (own)          3.01, 0.24 ns   3.18, 0.28 ns
Per-lane spread, worst                      0.216 ns        0.210 ns
Flops behind gates                          94.2%           98.6%
Idle over full load, ss                     not measured    12.5%
Idle, full load, ss                         not measured    2.16, 17.36 mW
Idle over full load, tt                     11.3%           10.9%
Idle, full load, tt                         4.03, 35.76 mW  2.34, 21.51 mW
SRAM input slew, worst switching pin, ss    not measured    0.118 ns
Synthesized and placed cells                34,394, 40,168  31,499, 36,765
Die area                                    2,662,020 um2   2,657,100 um2
Solution cycles after the epoch end         696             716
Mutants caught, all and control             28/30, 18/20    28/30, 17/20
==========================================  ==============  ==============

Before the bound, a trial layout of the same flow read up to 0.63 ns at din0 and web0 by the same
script. Run 17's power counts lb_fclk's stopped network. Paths through the SRAMs, the macros' power and the IR drop (0.036% per
rail, fed over the block's met5 pins) are estimates, because the SRAM views are typical only.

Clean checkout
--------------

``make signoff`` in a fresh clone of commit 67be225, with an empty HOME and no build folder,
rebuilt everything from synthesis to the hand-off views and judged it::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS twtt: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  clock_tree: PASS, insertion 3.181 ns within 3.500 ns, skew 0.276 ns within 0.600 ns
  idle_power: PASS, idle power 12.5% of full load at ss_100C_1v60, within 15%
  sram_slew: PASS, worst SRAM input slew 0.118 ns within 0.150 ns at ss_100C_1v60
  SCAN PASS
  XCHECK PASS
  GATE PROBE DONE: 3 idle epochs watched

The lock check had nothing to compare there, since that clone had no locked files beside it.

SRAM input slew
---------------

``make sram-slew`` at ss, worst slew of each input group in ns, the same in both modes. Port 1's
address and chip select are tied and left out (82 pins); wmask0 is tied high::

  u_hist_lb0   din0 0.110  addr0 0.110  csb0 0.092  web0 0.092
  u_hist_lb1   din0 0.099  addr0 0.097  csb0 0.094  web0 0.099
  u_hist_rx0   din0 0.118  addr0 0.114  csb0 0.093  web0 0.093
  u_hist_rx1   din0 0.116  addr0 0.096  csb0 0.100  web0 0.098
  u_tab_rx     din0 0.117  addr0 0.101  csb0 0.094  web0 0.093
  u_tab_tx     din0 0.110  addr0 0.092  csb0 0.092  web0 0.092

Every pin is over the views' own 0.04 ns, which no cell meets; ``[[timing.macro_pin]]`` lists the
address pins with the bound and this figure.

Worst paths
-----------

``make worst-paths`` times the routed layout with the sign-off constraints, setup at ss with the max
RC rules and hold at ff with the min rules. Its register-to-register figures match sign-off's
(+1.303 and +0.131 ns against +1.303 and +0.128 ns). Slack in ns, with the stages that dominate:

Functional mode, setup at ss:

==========================  ======  ==============================================================
Group                       Slack   Path and what limits it
==========================  ======  ==============================================================
core_clk register to reg.   +1.303  correlator group chip register to a tap accumulator: the
                                    20-bit add of the one-cycle accumulate loop (fa_2 stages)
reset recovery              +5.383  core_srst_n to the front end's phase registers, a buffer tree
SRAM read (half cycle)      +3.481  u_tab_rx dout0 after the falling edge to its read register;
                                    the macro's typical clock-to-output, an estimate
SRAM write                  +8.732  u_tab_tx address register to addr0
rx capture                  +5.240  rx_ovr pin to its capture flop, a hold delay cell (1.16 ns)
lb capture                  +5.312  lb_i[8] to its capture flop, likewise
hclk register to register   +14.50  AHB state decode (or3)
crossing core to ADC clocks +9.254  lb_adc_en to the loopback write side's reset synchronizer
crossing ADC clocks to core +9.050  loopback entry to the read word, within 12.0 ns
crossing core to hclk       +9.155  bridge read-data hold register to h_rdata
crossing hclk to core       +9.561  AHB address word to the bridge's core copy
modulator outputs           +3.097  lb_adc_en register to its pin, 5.5 ns output delay
pps_in                      +5.402  pin to the PPS sampler
AHB inputs                  +7.324  hready to the slave state (or4)
AHB outputs                 +8.339  h_rdata to hrdata
scan_in, scan_out           +7.511, +6.357
==========================  ======  ==============================================================

Functional mode, hold at ff:

==========================  ======  ==============================================================
Group                       Slack   Path and what limits it
==========================  ======  ==============================================================
core_clk register to reg.   +0.131  register file result to the next one's scan input (SCD)
reset recovery (removal)    +0.233  core_srst_n to an elastic buffer occupancy register
SRAM write                  +0.236  u_tab_tx write data register to din0, an estimate
rx, lb capture              +0.806, +0.812  pin to capture flop through one hold delay cell;
                                    data changes 1.0 ns after the edge
hclk register to register   +0.183  the acknowledge synchronizer's two stages
modulator outputs           +0.416  mod_epoch
pps_in                      +0.138  pin to the sampler
AHB inputs                  +0.127  hwdata[3] to the request word, one delay cell
AHB outputs                 +0.270  hrdata
scan_in, scan_out           +0.194, +0.394
==========================  ======  ==============================================================

The crossings have no hold check by their constraints. In the shift mode (20 MHz) setup slack is
above +9 ns in every group and the crossings keep their 12.0 ns bound (+9.05 ns). Hold is as in the
functional mode except scan: register to register +0.131 ns through the scan path, rx and lb
capture +1.29 ns. The closest groups, hold on the AHB inputs and pps_in (about 0.13 ns), would be
tried next by a budget at the top; the port budgets follow the built tree.

Mutants
-------

The mutant run caught 28 of 30 and 17 of 20 control mutants. Survivors:

- 25, the slew strobe into the ranging gate's enable held at 1: it keeps the gate open and changes
  power only. ``make gate-probe`` asserts the plan's figure of 0 open cycles in an idle epoch and
  fails on it (8,184 open cycles), in a wrapper around the testbench, because sign-off's bench may
  not read inside the design.
- 29, the loopback replica phase without reset: overwritten at the first epoch start, before the bus
  can read it.
- 95, the discriminator's table-read tag bit: ``make formal`` proves by induction, at every legal
  NUM_TAPS, that no input sequence at the discriminator's ports shows it (``tests/formal/``), so no
  bench run can catch it.
- 107, the bridge's read-data capture held open: changes hrdata only while hreadyout is low.
- 111, new: ``sched_period != 0`` held true in the calibration decision. With CAL_EN set and
  CAL_PERIOD 0 the schedule remainder equals the low 16 bits of EPOCH_COUNT (a formal induction on
  a scratch copy of the timer showed it from core reset), so the mutant first makes a calibration
  epoch of epoch 65,535, 6.55 s of chip time after reset. A scratch bench run that idles to that
  epoch failed with the mutant (lb_adc_en high from cycle 7,928 of epoch 65,534) and passed without
  it, but took about 2,100 s of simulation against the bench's 40 s for all twelve runs, so it is
  not in the bench. It is a long-counter survivor, which the bars allow for.

What failed or went unchecked
-----------------------------

- Run 20 failed electrical, as above.
- No bench run reaches the prediction ring's 2,048-epoch age limit; the model tests and a
  unit-level random comparison of the filter against the model cover it.
- The nested tree leaves 0.32 ns to the insertion limit, and the builder's result moves with the
  netlist (``runs/13_nested_gates.rst``).
- The hand-off views were rebuilt but not compared with the routed netlist.
- The reference model applies a filter LOAD only at the run after the epoch of the write, so a LOAD
  written in an idle epoch, which the RTL applies at its next run, is not modelled. The model also
  takes a CTRL write to land before lb_adc_en rises; a CAL_EN clear after the rise is not modelled.
- The first epoch after core reset is always processed and raises SOLUTION even with ranging off,
  because the gate is open from reset to the first solution; the plan states it as the exception.
