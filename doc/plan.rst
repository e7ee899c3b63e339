Hainan-TWTT ranging engine
==========================

The engine measures the code delay of the partner satellite's signal and the
terminal's own transmit-plus-receive delay, and filters both into clock offset,
range and hardware delay drift. It is one flat block, ``twtt``, in sky130hd,
clocked at 81.84 MHz, with six SRAM macros. This document is its
specification. Ports and registers are specified in the interface document
(``doc/interface.rst``), and the review of the plan in ``doc/design_review.rst``.

Normal operation
----------------

Samples enter on two source-synchronous ADC ports, receive (rx) and loopback
(lb). Each port is captured in its forwarded clock domain and crosses into
core_clk through its own elastic buffer. One front end and one correlator bank
serve both channels. Time is divided into epochs of 8,184 core cycles (100 us,
one 2,046-chip code period at four samples per chip). Each epoch belongs to one
channel: the partner channel (rx) by default, and the loopback channel (lb) in
the calibration epochs that the schedule selects.

At the end of an epoch the bank's sums are written to the correlation history
of that channel. When a channel has collected a block of N consecutive valid
epochs, the discriminator sums their correlation power, interpolates the peak,
turns it into a delay and corrects it with the temperature-indexed delay
tables. The Kalman filter runs after the end of every epoch in which ranging
was on. Its time update covers every epoch since its previous run, it makes a
measurement update for each new measurement, and it raises the solution
interrupt within 2,000 cycles of the epoch end. Epochs with ranging off are not
processed at all. Software reads results over AHB-Lite.

You normally program the engine in this order:

#. Write the delay tables, the code selections and rates, the carrier
   frequencies, the filter noise settings and the calibration schedule.
#. Set ``CTRL.RX_EN`` to start the receive buffer, and ``CTRL.CAL_EN`` to run
   calibration epochs.
#. Service the solution interrupt: read the measurement and the filter state,
   and write the partner's measurement of this terminal's code as it arrives
   over the crosslink.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - epoch
     - 8,184 cycles
     - 2,046 chips x 4 samples a chip, at 81.84 MHz
   * - sample
     - 7 bits, -63 to +63
     - requantizer output, saturated symmetrically
   * - tap accumulator
     - 20 bits signed
     - 8,184 x 63 = 515,592 < 2^19
   * - history word
     - 16-bit I and Q
     - accumulator rounded by 4 bits: at most 32,225, so no saturation
   * - correlation power
     - 36 bits unsigned
     - 16 epochs x 2 x 2^30
   * - delay
     - 21 bits, samples with 8 fraction bits
     - 8,184 x 256 < 2^21
   * - filter state
     - 32 bits signed, samples with 8 fraction bits
     - about 8.4 million samples, 102 ms of light time

The tap count NUM_TAPS is the sizing parameter (planned 48, accepted from 32 to
64, a multiple of 4). It is 32. The first placed netlist, at 48 taps, had
44,883 placed cells (runs table, run 1), and each tap costs about 277
synthesized cells. With gates inferred behind the ranging gate, eight bits to a
gate, and the review's fixes in (runs table, run 22), synthesis gives 31,499
cells at 32 taps and placement 36,976, about 17% more for the clock tree,
repair, hold and port buffers. At 48 taps that would be about 42,100 placed
cells, so 32 is the value nearest the planned 36,000, which it passes by 3%. The bank
then spans 32 samples (390 m of range) around the replica. The history address map keeps 64 tap slots for every
epoch, so the memories do not change with NUM_TAPS.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional period
     - shift period
   * - core_clk
     - chip synthesizer, times the transmitter
     - 12.218 ns
     - 50 ns
   * - rx_fclk
     - receive ADC, asynchronous
     - 12.218 ns
     - 50 ns
   * - lb_fclk
     - loopback ADC, asynchronous, stopped outside calibration
     - 12.218 ns
     - 50 ns
   * - hclk
     - fabric, asynchronous
     - 20.0 ns
     - 50 ns

The constraints use 12.218 ns, slightly shorter than 1/81.84 MHz.

Each domain has its own active-low reset. core_rst_n, rx_rst_n and lb_rst_n are
asserted asynchronously and released through a two-stage reset synchronizer in
their own domain. hresetn is released synchronously by the fabric, as AHB-Lite
requires, and resets the AHB slave directly.

Core reset comes out of one wrapper, ``core_reset``, as three resets. The
asynchronous core reset (core_arst_n) is asserted when core_rst_n falls and
released through two stages. The clocked reset (core_srst_n) is asserted and
released on core_clk edges. The gate reset (core_gate_rst_n) is asserted with
the clocked reset and released with the asynchronous one. No reset net passes
through logic outside the wrapper.

.. code-block:: systemverilog

   stage1 <= 1;                     // cleared by core_rst_n
   stage2 <= stage1;                // cleared by core_rst_n
   hold <= stage2 | (~srst_n & ~assert1);
   released = stage2 & hold;
   assert1 <= stage2;
   srst_n <= released | assert1;
   arst_n = scan_mode ? core_rst_n : released;
   gate_rst_n = arst_n | (srst_n & ~scan_mode);

stage2 falls between clock edges, so the first register that samples it,
assert1, can go metastable. The clocked reset waits one more edge for it: while
assert1 settles it is still high from the cycle before, which holds
``released | assert1`` high whatever stage2 does. The clocked and gate resets are
therefore asserted just after the second core_clk edge after core_rst_n falls,
or the third if assert1 settles high. At 81.84 MHz assert1 has a full period,
less one OR gate and the setup time (about 11.5 ns at ss), to settle. hold
samples stage2 at the same edge and can go metastable too, but stage2 is low
in both places that hold reaches until the next edge, where hold samples a
steady value. The release is unchanged from the earlier releases:
core_arst_n and the gate reset are released just after edge R, the second edge
after core_rst_n rises, and the clocked reset one edge later. hold has been
high since the edge after the clocked reset's assertion, so it does not delay
that release. hold takes the clocked reset only once assert1 is low as well.
At power-up srst_n can start low and assert1 high, and hold would then rise
at the first edge and fall at the second, where stage2 rises, which releases
core_arst_n for a moment (review row RS23). With assert1 in the term, hold
falls only where stage2 stays low.

A reset that no clock edge sees, with core_clk stopped through it or a
core_rst_n pulse between two edges, leaves stage2 low and srst_n high. hold
takes this in at the first edge and keeps ``released`` low until srst_n has
been low for one edge. The clocked and gate resets are then asserted just after
the second edge, core_arst_n and the gate reset are released just after the
third, which acts as edge R, and the clocked reset one edge later, so the first
epoch starts at the fourth edge. Every register on the gate reset therefore reads its reset value
from the first edges after core_clk starts (review row RS2). The release
cannot come earlier, because before the second edge the only registers that
have changed are stage1, assert1 and hold, which can all be metastable in a
reset that the clock sees. A reset that a single edge sees behaves as one of
the two cases, by how assert1 settles at that edge.

The core logic that feeds SRAM pins (correlator bank, history controller,
discriminator, register file and the core side of the bridge) takes the
clocked reset. An asynchronous assertion there could clear an address
register's source ahead of the chip-select register's and write a wrong word.
The SRAM address, data and mask registers have no reset, and the chip-select
and write-enable registers are reset synchronously.

The epoch timer's registers that load only at epoch boundaries or when the
schedule changes take the same reset: ``EPOCH_COUNT``, the schedule remainder
and period with their division, the calibration decision, epoch_cal and the
loopback request threshold. They sit behind the epoch timer's event gate
(`Clock gating`_), which this reset holds open. These registers reach their
reset values at the third core_clk edge after core_rst_n is asserted. They
leave reset one cycle after the epoch counter, so they take the first epoch
start. mod_epoch, mod_chip, lb_adc_en, the receive buffer enable,
``PPS_EPOCH`` and ``PPS_CYCLE`` keep the asynchronous reset.

The registers that feed the enable of a clock gate on the free clock must not
change between clock edges when core_rst_n falls, or an enable could change
inside its latch's setup and hold window. The gates are the ranging gate and
the epoch timer's count and event gates. The registers at the start of their
enables' fan-in take the gate reset, or, behind the ranging gate, the clocked
reset:

.. list-table:: Registers behind the free-clock gates' enables
   :header-rows: 1

   * - unit
     - registers
     - reset
     - enable
   * - ranging gate control
     - hold, window, strobe, and the enable's own reset term
     - gate reset
     - ranging gate
   * - epoch timer
     - cycle count (13 bits), started, epoch start and end, PPS sample,
       previous PPS and PPS event
     - gate reset
     - event gate, and count gate through the two low count bits
   * - epoch timer
     - loopback request
     - gate reset
     - ranging gate, through ranging on
   * - filter
     - phase, sweep flag, reject strobe
     - clocked reset, synchronous
     - ranging gate, through solution and reject

The filter's three registers are clocked by the ranging gate, which either
core reset holds open, so they see the edges that a synchronous reset needs.
With an asynchronous gate reset, their change reached the ranging gate's
enable through the filter's solution logic, a path that the timer follows only
with the registers' reset arcs on, and it missed setup by 1.36 ns at ss on the
first layout of this release. As a synchronous reset it is an ordinary timed
path.

lb_adc_en must fall as soon as core_rst_n is asserted, so the port is driven by
its own register on core_arst_n, while the ranging gate and the loopback buffer
take the request, a register with the same next value on the gate reset. The
two are equal from the first edge after any reset that the clock sees.
mod_epoch and mod_chip also stay on core_arst_n. The functional constraints
bound core_rst_n to these three pins by the 12 ns reset bound, which leaves
6.5 ns at the pin after the 5.5 ns output delay, and the layout flow times the
registers' reset arcs, so placement and repair keep the pins within it
(`Floorplan`_).

The gate reset does not delay the release against core_arst_n, so the first
epoch still starts in the third core cycle after the release and the
registers on the clocked reset still leave reset one cycle after the epoch
counter.

core_rst_n must stay high for at least three core_clk cycles between two
resets. If it falls again between edge R and the next edge, stage2 falls while
the clocked reset is still low, and the gate reset falls between edges.

In scan, hold, assert1 and srst_n are scan flops with no reset and shift chain data.
The asynchronous and gate resets then pass core_rst_n itself, so every
asynchronous reset pin stays controlled from core_rst_n in both modes.

The AHB slave sees the core in reset through two synchronizers in hclk,
whose outputs are combined in an AND gate after the last stages
(h_core_ready). A reset synchronizer (``u_arst_sync``, a ``reset_sync``) is
cleared by core_arst_n and released at the second hclk edge after it. It falls
as core_rst_n falls, whether or not core_clk runs, and after a reset that no
edge saw it stays low until the core has been reset. A two-stage synchronizer
of the clocked reset keeps the slave refusing until the core side of the bridge
is out of reset. Release 2.0 had only the second, so the slave accepted
transfers for about three core and three hclk cycles after core_rst_n fell,
and never saw a reset with core_clk stopped (review row RS9). In scan the
reset synchronizer passes core_arst_n, which is core_rst_n there. The bridge's
request tag is cleared by the clocked term alone, which changes only on hclk
edges.

The first term falls between hclk edges, so each state bit of the slave that
takes it can see it high or low at the edge where it falls. The slave lets it
reach one bit in each state, and every other step waits for ``ready_last``, a
register that holds it for one cycle. Every mix of old and new next states is
then one of the two:

.. list-table:: Slave steps that take the asynchronous term
   :header-rows: 1

   * - state, inputs
     - term seen high
     - term seen low
     - what follows with the term low
   * - IDLE or ERROR2, a legal address phase ends
     - DATA (hresp low)
     - ERROR1 (hresp high)
     - DATA holds req low and goes to ERROR1 once ready_last is low
   * - DATA, ack low, ready_last high
     - WAIT (req high)
     - DATA (req low)
     - WAIT is the transfer in progress, and goes to ERROR1 once ready_last
       is low unless the core has answered. DATA goes to ERROR1.

Had the term been fed into the steps of release 2.0, where DATA and WAIT go
to ERROR1 on it, a mix could give hresp and req together, or ERROR2 without
ERROR1.

.. list-table:: Gate enables at a core reset (edge 1 is the first core_clk edge after core_rst_n falls, edge R the second after it rises)
   :header-rows: 1

   * - gate
     - after edge 2
     - after edge R + 1
     - after edge R + 2
   * - ranging gate
     - open (the reset terms)
     - open (core_srst_n still low)
     - open (window, until the first solution)
   * - event gate
     - open (core_srst_n low, started low)
     - open
     - follows the epoch timer (started set at edge R + 2)
   * - count gate
     - closed (low count bits 0)
     - closed
     - opens in every fourth cycle from the count

The two-stage assertion, with assert1 settling either way, rests on the
reasoning above. The gate-level reset phase runs cannot show it, because the
cell models resolve a setup violation at assert1 one way without an unknown.

.. list-table:: What each reset does alone
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - core_rst_n
     - 16 core_clk cycles and 4 hclk cycles
     - Every core_clk register returns to its reset value. The epoch counter
       restarts: the first epoch starts in the third core cycle after the
       release. Both buffers' read sides go idle and hold their write sides in
       reset. The slot records of both histories are cleared (every slot
       invalid), while the memories keep their contents, and both move flags
       are set. lb_adc_en,
       mod_epoch and mod_chip fall at once. The AHB slave answers every access
       with ERROR while it sees the core in reset, and abandons an access in
       progress with ERROR.
   * - rx_rst_n
     - 4 rx_fclk cycles with the clock running, and at least 4 core_clk cycles
     - The receive write side and its capture flops' pointer logic clear. The
       read side sees the write side in reset, goes idle, reports
       ``STATUS.RX_RUNNING`` low and marks the current receive epoch invalid.
       It restarts on its own after the release.
   * - lb_rst_n
     - 4 lb_fclk cycles with the clock running, and at least 4 core_clk cycles
     - As rx_rst_n, for the loopback buffer. With lb_fclk stopped the reset
       asserts at once and is released at the second lb_fclk edge after
       lb_rst_n rises.
   * - hresetn
     - 2 hclk cycles
     - The AHB slave and the hclk side of the bridge clear. An access that the
       core had already received is completed in the core; one that it had
       not is not performed. The first transfer after the release is accepted
       and completed.

Every minimum length covers the reset synchronizer, the buffer pointer
synchronizers and the bridge handshake that the reset must clear. All four
resets may be asserted together in any order.

Modes
-----

In the functional mode ``func`` scan_en and scan_mode are 0. In the shift mode
``shift`` both are 1 and every clock runs at 20 MHz. With scan_mode high every
clock gate of the RTL is open and every reset synchronizer passes its raw reset
port. The tap upper gates open on scan_en instead, which is also 1 in this
mode. Scan uses 8 chains (ports scan_in[7:0] and scan_out[7:0]): chains 0 to 5
are core_clk, chain 6 is hclk, and chain 7 is rx_fclk then lb_fclk through a
lockup latch. No chain ends on a synchronizer's first stage.

Clock gating
------------

Every gate is a sky130_fd_sc_hd__sdlclkp cell. A register sits behind two
gates at most, the ranging gate and a gate inferred from its own enable below
it, or a correlator slot gate and a tap's upper gate below it, so gating adds
up to two gate delays to the core_clk insertion. A macro's clock sits behind
the ranging gate and its own macro gate, which is two gates as well.

Ranging gate. The front end, history controller, discriminator, filter and the
elastic buffers' read sides run on ``ranging_clk``, which one gate high in the
core_clk tree (``u_ranging_gate``, behind the ``clock_gate`` wrapper) derives
from core_clk. Ranging is on in every cycle in which ``CTRL.RX_EN``,
``CTRL.CAL_EN`` or lb_adc_en is set. An epoch in which ranging is on in at
least one cycle is a ranging epoch, and any other epoch is idle. The gate is
open:

- in every cycle of an epoch from the first cycle in which ranging is on to
  the epoch's end, whether or not ranging stays on;
- from the end of each ranging epoch until the filter's solution pulse, which
  covers the dump, the discriminator and the filter's run of that epoch;
- from core reset until the first solution pulse after it, so that the first
  epoch starts with the correlator's first swap as every later one does;
- in the cycles of a window access and of the register strobes that these
  units take (partner value, filter load, code slews), and in the cycle after
  each strobe;
- throughout either core reset, because the units behind it that reset on
  clock edges need edges then.

Only the end of a ranging epoch is processed. An idle epoch does not open the
gate at its end, so no dump is written for it, the discriminator and the filter
do not run, and no ``SOLUTION`` interrupt is raised. The first epoch after core
reset is the one exception. It is always processed, because the gate is still
open from the reset when it ends. The filter's next run covers the idle epochs
in its time update (`Filter arithmetic`_).

The units behind the gate take an epoch start only while the gate is open for
ranging or for the previous epoch's processing, and an epoch end only at the
end of a ranging epoch (or of the first epoch). A window access or a register
strobe that opens the gate in an idle epoch therefore never starts a swap, a
record or a dump.

With ranging idle and no register traffic to these units, the gate is closed in
every cycle of an idle epoch, which is 0 open cycles of 8,184. The one
exception is the first idle epoch after ranging, whose first cycles still carry
the processing of the ranging epoch before it, within the 2,000-cycle budget
(`Discriminator`_). The registers and gates in the table below clock in every
cycle of an idle epoch. Behind them, the epoch timer's upper count bits clock
in one cycle of four and its event registers in three cycles of each epoch,
and no other core_clk register clocks while there is no register traffic. On
the forwarded clocks only the capture flops and
the reset synchronizers of the buffers' write sides keep running, because both
write sides are held in reset and their own gates are closed.

.. list-table:: Sinks of the free core_clk in an idle epoch
   :header-rows: 1

   * - unit
     - registers
     - gates
   * - epoch timer
     - the two lowest cycle-count bits, mod_chip, the pps_in register,
       lb_adc_en and the receive buffer enable (6)
     - ``u_count_gate``, ``u_event_gate``
   * - register file
     - none
     - ``u_setting_gate``, ``u_filter_gate``, ``u_status_gate``
   * - ranging gate control
     - hold, window and strobe registers (3)
     - ``u_ranging_gate``
   * - core reset
     - synchronizer and the synchronous reset register (3)
     -
   * - bridge, core side
     - request synchronizer, handshake state, c_req and dropped (6)
     - 11 inferred gates of the request and response words
   * - correlator
     - swap, dump and group flag registers (12)
     - 12 tap group and group register gates, 6 inferred gates

Core reset at a closed gate. The registers behind the enables of the ranging,
event and count gates take the gate reset or, behind the ranging gate, the
clocked reset (`Clocks and resets`_), so an enable changes only just after a
core_clk edge, as it does in normal operation. When core_rst_n falls while the
ranging gate is closed, the reset terms open it after the second edge, and the
gate passes full edges from the third edge on. The units behind it that are
reset asynchronously are in reset by then, and the filter, the history
controller and the discriminator take the clocked reset from those full edges.
Releases up to 1.4 cleared these registers at once, so a core reset could
change an enable anywhere in the period, also as the gate's latch closed.

``make reset-phase`` (tests/reset_phase) checks this on the routed netlist
with SDF at ss_100C_1v60 and ff_n40C_1v95. It asserts core_rst_n at every
phase of core_clk, in 10 ps steps within 0.5 ns of the enable's arrival at the
edge and 0.25 ns steps elsewhere, with the ranging gate closed and with it
open, with the count gate's enable about to rise and fall, and, at ss, with
receive traffic running and an AHB write in its data phase. It fails on an
enable change of the three gates inside their latch's setup and hold window,
on a pulse at a gated clock pin shorter than that pin's minimum width, on a
register off its reset value after the reset, and on a changed table or
history word. On release 1.5 (run 42) it passed 2,398 trials at both corners with no enable change in a window; its run on release 2.0 (run 45) is not recorded, and on the 2.1 trial layout of this branch it passed 2,398 trials with no enable change in a window (shortest pulse at a gate output 5.928 ns). In the traffic sweep a cut write may be answered
OKAY and written, or ERROR with the old or the new word, as the interface
allows.

The functional constraints turn on the timer's reset arcs, and every stage of
the layout flow times with them. The gate reset's assertion into the enables is
then an ordinary core_clk path from the clocked reset register, which placement
and repair treat like any other. The path from core_rst_n through the gate
reset's asynchronous term is masked by the clocked term at the assertion, and
keeps the 12 ns reset bound. Two kinds of reset path are not timed: a path from
a reset port through a clear into a register's data input, because the port
falls at any time and the register settles long before the release, and a
path that a synchronizer's second stage would launch with a falling output at
its own clock edge, because that stage falls only through its clear. The same
holds for a fall of ``core_reset``'s hold register, which happens only where
stage2 stays low, so it never reaches the released term (review row RS25).
Both exceptions end at the clears of registers of the register's own clock, so
the core reset's way into the hclk reset synchronizer keeps the crossings'
bound, and the timing models carry no such fall to an output.
``make formal-reset-stage2`` proves both by induction for ``reset_sync`` and
``core_reset``, with the clear, the clock and scan_mode free.

``make review-reset-pin-paths`` fails on any path into the three enables that
misses, at ss for setup and at ff for hold, and on a core_clk output pin that
falls later than 6.5 ns after core_rst_n. Release 2.0 drove the gate reset's
input from the clocked reset register through a branch built by hand and kept
from repair, because repair did not see these paths and on run 45 left the gate
reset eight buffers down the clocked reset's tree (-0.143 ns at ss). Release 2.1
has no such branch. On its first trial layout the reset arcs showed a path from
the clocked reset register through the gate reset and a cleared epoch timer
register into the front end, at +0.227 ns at ss, because the leaf pads and the
hold buffers for the gate reset's removal check come after the global route's
setup repair. The flow now repairs setup once more on the final global routes.

.. list-table:: Reset paths into the gate enables, worst slack in ns
   :header-rows: 1

   * - path
     - release 2.0, run 46
     - 2.1 trial layout of this branch
   * - clocked reset register to the enables, setup at ss
     - +2.042
     - +2.177
   * - core_rst_n to the enables, setup at ss
     - +3.220
     - +3.345
   * - clocked reset register to the enables, hold at ff
     - +0.963
     - +0.955

Correlator gates. The correlator instantiates its own gates through the
``clock_gate`` wrapper, one for each tap group slot and one for each group
register, on the free clock, and two in each tap below its group's active slot
gate.

Register file gates. The register file clocks its registers through three
``clock_gate`` wrappers on the free clock, and synthesis infers no gates
below them. Each gate opens only in the cycles in which one of its registers
can change:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - open in a cycle with
   * - ``u_setting_gate``
     - control, schedule, temperature, interrupt enables, carrier and code
       settings (304 bits)
     - core reset, or a bus write below 0x80
   * - ``u_filter_gate``
     - filter control, noise settings, initial state and the partner pair
       (385 bits)
     - core reset, or a bus write to 0xC0 to 0xFC or from 0x200
   * - ``u_status_gate``
     - access sequencing, the strobes, ``KF_CTRL.LOAD``, ``IRQ_STATUS``,
       irq and the last measurement of each channel (249 bits)
     - core reset, a bus request, a register answer or window access in
       progress, a strobe, a pending LOAD not yet armed, a solution, a
       rejection, a measurement, a history record, a PPS event, or irq
       differing from its next value

These gates replace 119 inferred gates and 12 one-bit registers that clocked
in every cycle of an idle epoch in release 1.1 (power breakdown by unit, idle
window at ss_100C_1v60, row u_regs at 0.256 mW, with about 0.45 mW of the
clock tree row's 1.324 mW in the taps and leaves that fed them). Every
register access clocks the 249 status registers in two cycles, a write clocks
the 304 or 385 registers of its group once, and a window access holds the
status gate open until it is done. That costs less at full load too than
gates that clock in every cycle.

Epoch timer gates. The two lowest bits of the cycle counter and mod_chip load
in every cycle. The eleven upper bits sit behind ``u_count_gate``, which opens
on the carry out of the two lowest bits, one cycle in four. Every other
register of the timer except the pps_in register, lb_adc_en and the receive
buffer enable sits behind ``u_event_gate``, which opens in the last two cycles
and the first cycle of every epoch, while a schedule decision is pending or
the remainder is recomputed, when ``CAL_PERIOD`` differs from the period in
use, for a PPS edge, after core reset until the first epoch start, and while
the synchronous core reset is asserted. lb_adc_en and the receive buffer
enable stay on the free clock because they reach the write sides' resets
through logic, and Verilator, which runs the sign-off testbench, missed that
reset edge when either came from a gated clock (the testbench's resets run
failed). The reason for these gates is the epoch timer's row (u_epoch,
0.136 mW) of the same idle table, and its share of the clock tree row.

Write-side gates. Each elastic buffer gates the clock of its own write side
(``u_wr_gate`` in ``u_rx_buf`` on rx_fclk and in ``u_lb_buf`` on lb_fclk,
behind the ``clock_gate`` wrapper). The gate is open while the write side is
out of reset, so the receive write side stops while ``CTRL.RX_EN`` is clear,
and the loopback write side stops outside the loopback requests. The 21 capture
flops of each port and the two flops of the write side's reset synchronizer
stay on the forwarded clock.

Macro gates. Each SRAM wrapper drives its macro's clk0 through a gate of its
own (``u_macro_gate`` in each of the six wrappers, behind the ``clock_gate``
wrapper) on ranging_clk. Its enable is ~csb_q | selected_q, so the macro
receives the edges at which it latches a selected port and one deselecting
edge after each of them, and its test enable is scan_mode. The wrapper's
registers stay on ranging_clk, and port 1's clock stays tied low. The timing
of the macro clock is derived in `History controller`_.

Inferred gates. Synthesis turns register enables into gates (sdlclkp) in every
unit, behind the ranging gate as well as on the free clock, with at most eight
register bits behind one gate. Every enable is weighed for a gate, however few
bits share it, because the synthesizer's own cost estimate can leave whole
groups ungated, such as the front end's epoch-start registers, which then take
every edge of the ranging clock.
Global placement weights the net from each
inferred gate to its registers, so that a gate lies among its registers and
drives them with no buffer of its own. A gate of sixteen bits, or one whose
registers were spread, needed one more buffer level, which two gate levels
cannot afford within the 3.5 ns insertion limit (runs table, runs 18 to 20). The layout flow connects the test
enables of the inferred gates to scan_en, so that they open while shifting and
act on their enables in capture, as the registers' enables do in the RTL. The
``clock_gate`` wrapper's test enable is scan_mode, so those gates are open
throughout capture and scan test cannot detect a stuck-at fault in their
enable logic. The 64 tap upper gates therefore take scan_en as their test
enable (review row RR5), so their carry and sign terms act in capture as the
inferred gates' enables do. The wrapper's port keeps its name. The other wrappers keep scan_mode. Synthesis infers no gates
in the register file and the epoch timer, which gate their registers
themselves. In the epoch timer 6 registers clock in every cycle, as the table
of free core_clk sinks lists.

Clock tree. core_clk has a trunk designed from the floorplan, and the tree
builder builds only rx_fclk, lb_fclk and hclk. The insertion limit is 3.5 ns at
ss_100C_1v60 with the 5% late derate. The trunk aims at 3.0 ns and 0.4 ns of
skew, which keeps 0.5 ns of the limit for the chip top's own tree. core_clk
enters at the south edge at x = 719.67 um on run 56, and the logic band lies
between the macro rows, from y = 427.42 to 905.38 um, 1,981.68 um wide. Every register sees six
levels between the pin and its clock pin, or seven behind a gate with a buffer
of its own (below). Before the trunk is built, each clock gate that drives
its registers straight is moved to the centre of those registers, since sign-off
holds every register clock pin to 150 ps of slew at tt, and gates left at one
edge of a spread group of release 2.0's placement reached 168 ps. A gate whose
registers span more than 100 um, or that drives 12 or more (the tap upper
gates drive 13 since their pending step), drives them through a clkbuf_8 of
its own beside it (67 gates on run 46). An SRAM's gate is not moved, because a
macro's location is its corner and not its clk0 pin, and the net weight keeps
the gate beside the pin (19 to 33 um on run 46). In each column of the trunk,
the gates with a buffer of their own and the SRAM gates sit on leaves apart
from the other gates, so that the registers behind one leaf come out together
and the pads below can balance the leaf as a whole. On run 45, with all of a
column's gates on shared leaves, the unbuffered gates beside a buffered one
came out 0.2 ns early and set the skew.

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - place
     - load
   * - 1
     - the ranging gate (sdlclkp_4), or the free clock's head (clkbuf_2)
     - beside the pin
     - its riser
   * - 2
     - a riser (clkbuf_16) for each of the two clocks
     - beside the pin
     - the wire to the band's middle and four spine segments
   * - 3
     - spine segments (clkbuf_16), four for each clock
     - the band's middle, on the line y = 673 um
     - the taps of one quarter of the core's width
   * - 4
     - taps (clkbuf_16), and the ``clock_gate`` wrappers of more than 16
       registers (correlator, register file, epoch timer event gate)
     - on the spine's line, above the middle of their loads
     - at most 8 leaves or delay buffers of one eighth of the width
   * - 5
     - leaves (clkbuf_4 up to 6 sinks, clkbuf_8 up to 14, a size larger for
       registers spread over 120 um), or the buffer behind a large gate
       (clkbuf_16), which also drives the tap upper gates below a slot gate
     - the middle of their sinks, within 300 um of half-perimeter
     - at most 14 gates or registers
   * - 6
     - the inferred gate (sdlclkp_4), a macro gate or a tap's upper gate
       (sdlclkp_4), or a delay buffer (clkbuf_8) in front of the leaf of
       registers without a gate
     - among its registers, or drawn to its macro's clk0 pin by the same net
       weight
     - at most 8 registers, 12 for an upper gate, or one macro
   * - 7
     - the buffer (clkbuf_8) of a gate whose registers are spread or many
     - the centre of the gate's registers
     - the gate's registers

The ranging gate and the head sit side by side, so both branches take the same
wire from the pin, and the head's delay stands in for the gate's. A stage of
the trunk at ss takes 0.35 to 0.6 ns, by its load, and the wire from the pin
adds about 0.45 ns over levels 1 and 2, so the six levels come to 2.7 to
3.0 ns. The loads of the columns differ fourfold (6 to 185 gates), which
would give skew of 0.9 ns. Leaves that come early therefore get small
buffers (clkbuf_2, about 0.15 ns each) in front, towards the 90th
percentile of the leaves' estimated arrivals, up to three in each of three
passes (after the tree, on the global routes, and on the extracted detailed
routes in ``flow/drt_post.tcl``), and a leaf more than 0.05 ns late loses a
pad or takes the next size. A leaf's arrival is that of the latest register
behind it. The leaves of SRAM gates are not padded, because the macros' own
setup and hold paths time their clock pins and the skew does not count them.
On run 46, 938 pads stand in front of 453 leaves and gates: 222 carry one,
68 two, 105 three, 34 four and 24 five to seven. A gate on a large gate's
driver that took a pad in one pass hangs on the pad's net, so the later passes
find it through its pads and revise it like any other leaf (review row RS20).
The trunk's nets from the riser to the taps are routed at twice
the width and spacing. The script is ``flow/clock_trunk.tcl``, and the padding
is ``flow/clock_pads.tcl``. The run records give the measured levels and
delays (``runs/18_clock_trunk.rst``), and the balancing schemes that release
1.2 tried in place of the pads (``runs/21_power_release.rst``).

At least 85% of the flops must sit behind a gate. The gated share, the
insertion, the skew and the idle-power ratio are measured by the project's own
scripts on the routed design (runs table). The idle-power ratio is judged at
ss_100C_1v60, the specification's corner, and the typical corner is reported
beside it.

Epoch timer
-----------

The epoch counter counts core cycles 0 to 8,183 and then wraps. Cycle 0 is the
epoch start, cycle 8,183 the epoch end. ``EPOCH_COUNT`` counts epochs from 0,
the first epoch after core reset.

- ``mod_epoch`` is high for the whole of cycle 0 of every epoch, from a
  register.
- ``mod_chip`` is high in every cycle whose number is a multiple of 4, from a
  register.
- PPS: ``pps_in`` is registered once, and a rising edge latches the epoch count
  and cycle number of the cycle in which the register first reads 1 into
  ``PPS_EPOCH`` and ``PPS_CYCLE`` and sets ``IRQ_STATUS.PPS``.

Calibration schedule. With ``CTRL.CAL_EN`` set and ``CAL_PERIOD`` = P not 0,
epoch n is a calibration epoch when n mod P equals P - 1. The decision for an
epoch is taken at the start of the epoch before it, from the registers as they
stand then.

Loopback ADC request. lb_adc_en rises in cycle 8,184 - ``LB_LEAD`` of the epoch
before each calibration epoch. It stays high through cycle 8,183 of the
calibration epoch and is low from cycle 0 of the next epoch, unless that epoch
is a calibration epoch too. ``LB_LEAD`` is clamped to 64 to 8,183 cycles
(default 256). The loopback ADC must deliver lb_fclk and data
no later than ``LB_LEAD`` - 32 core cycles after lb_adc_en rises. That leaves
32 cycles for the write side's reset release (2 lb_fclk edges), three samples
to fill the buffer to its centre and the pointer synchronizer. If it starts
later, the buffer is not centred at the epoch start and the epoch is invalid.

The receive buffer is enabled by ``CTRL.RX_EN``, the loopback buffer by
lb_adc_en. A buffer whose enable is low holds its write side in reset, so
between calibration epochs the loopback buffer is empty in both domains and a
restart never reads stale samples.

Schedule timing. The timer keeps ``EPOCH_COUNT`` mod ``CAL_PERIOD`` and steps
it at every epoch start, so the decision is ready in cycle 0. When
``CAL_PERIOD`` changes, the remainder is recomputed by a 32-step division of
the epoch count. A decision that falls within those 32 cycles waits for the
result. ``epoch_cal`` is still exact, but in that one epoch lb_adc_en can rise
up to 34 cycles late when ``LB_LEAD`` exceeds 8,150. ``LB_LEAD`` is taken in
the last cycle of each epoch for the epoch that follows. The pps_in register
and its edge detector reset high, so a pulse that is already high when reset
is released is not taken for an edge. The receive buffer enable is
``CTRL.RX_EN`` through one register, so it is low in reset.

ADC capture
-----------

Each port registers {ovr, q[9:0], i[9:0]} (a 21-bit word) on every rising edge
of its forwarded clock, with no logic ahead of the flops and no reset.

Elastic buffer
--------------

Each buffer has 8 entries of 21 bits, with 4-bit Gray pointers.

Write side. While out of reset it writes the captured word at every edge of
its clock and advances its pointer. Its reset is the port's reset or the
buffer's enable being low, asserted asynchronously and released through a
reset synchronizer in the write clock's domain. The entries, the write pointer
and the flag that carries the reset state run on a gated copy of the write
clock, whose gate opens with the synchronized reset. The write side therefore
gets no clock edge while it is in reset, which includes every cycle in which
the buffer is disabled. The reset synchronizer stays on the forwarded clock,
because it needs edges to release the reset. The gate's latch takes the
release in the low phase that follows it, so the first edge after the release
reaches the write side as it would without the gate.

Read side. The write pointer crosses through a two-stage synchronizer, and the
visible count V is the synchronized write pointer minus the read pointer,
modulo 16. The write side's reset state crosses through its own synchronizer.

- Idle: while the enable is low, the write side is in reset, or the buffer has
  not started, the read pointer is 0, ``running`` is low and the read
  register holds 0. The buffer starts, and sets ``running``, in the first cycle
  in which V is at least 3.
- Running: the read register takes the entry at the read pointer in every
  cycle. The pointer advances by 1, except in the epoch's first cycle, where it
  advances by V - 2 clamped to -1 to 3. That drops or repeats up to two samples
  and brings V back to 3. This re-centring is the only place where the
  latency from pin to accumulator changes.
- Occupancy: V in the cycle after the epoch start, saturated at 7, is the
  epoch's occupancy. It is held for the rest of the epoch. An epoch in which
  ranging comes on after cycle 0, after idle epochs, keeps the occupancy of
  the last epoch start that the read side took, because the ranging gate did
  not pass this one. Such an epoch is always recorded invalid.
- Fault: the buffer marks the epoch faulty if it is not running in the
  epoch's first cycle, if its occupancy is outside 2 to 4, or if V leaves 1 to
  5 in any later cycle of the epoch. The fault is cleared at each epoch start.

Centred at 3, the buffer absorbs up to 2 entries of drift within an epoch,
which is 244 ppm between the ADC clock and core_clk. A larger offset drives V
out of 1 to 5 and marks the epoch invalid.

Re-centring below 2. The step in the epoch's first cycle is V - 2 clamped to
-1 to 3. A step of -1 reads the last two words again and raises V by 2, so a
buffer that a slow ADC clock has drained to V = 1 returns to 3 just as a full
one does. With the step clamped at 0, a slow ADC clock would be held to about
half of the 244 ppm.

Implementation notes. The write side writes from the second write-clock edge
after its reset is released, and a register that rises at the first edge
carries its reset state across. The ``fault`` output includes the current
cycle's V, so the value in the epoch's last cycle covers that cycle too. A word
reaches the read register V + 2 cycles after its capture edge, plus the write
clock's phase, which is less than one cycle.

Pin-to-accumulator latency
--------------------------

The fixed latency is 7 register stages: capture flop, FIFO write, FIFO read
register, mixer product, mixer sum and requantizer (the central sample
register), group sample register and accumulator. The forwarded clock's phase
against core_clk adds less than one cycle, so a sample reaches its accumulator
at most 8 core cycles beyond the reported occupancy after it is at the pin.
Both ports pass the same stages, and the front end and bank are shared, so the
latency is equal on both ports.

Front end
---------

Channel select. The word in the FIFO read register in cycle 0 of an epoch is
the epoch's first sample. From then on the front end takes the words of the
epoch's channel (lb in a calibration epoch, else rx), together with that
buffer's ``running`` as the sample's ``live`` bit.

Over-range blanking. A word whose over-range flag is set is blanked: its
``live`` bit is cleared, so it adds nothing to any tap. A clipped sample would
otherwise bias the sums towards the interferer that clipped it.

Carrier wipeoff. Each channel has a 32-bit carrier phase and a frequency word.
At every epoch start both channels' phases are loaded from their
``CARR_PHASE`` registers and their frequencies from ``CARR_FREQ``; then each
phase advances by its frequency every cycle. The phase in the cycle in which a
word sits in the read register mixes that word. With k the phase's top six
bits, the tables are COS[k] = round(127 cos(2 pi k/64)) and
SIN[k] = round(127 sin(2 pi k/64)), rounding halves away from zero. The mixer
rotates by minus the phase:

    I' = I COS[k] + Q SIN[k]
    Q' = Q COS[k] - I SIN[k]

Because the discriminator sums power, not amplitude, across epochs, a carrier
phase that restarts at every epoch costs nothing.

Requantizer. Each of I' and Q' becomes (v + 2^(s-1)) >> s, with an arithmetic
shift, saturated to -63 to +63, where s is ``CTRL.REQUANT_SHIFT`` (4 to 15,
default 10). The result is the 7-bit sample in the central sample register.

Code replica. Each channel has its own code NCO and code generator. Both run
while ranging is on (``CTRL.RX_EN``, ``CTRL.CAL_EN`` or lb_adc_en, the
condition that opens the ranging gate), whatever the epoch's channel, so the
partner's code phase keeps advancing through calibration epochs. While ranging
is off both are held in their reset state. They start at the first epoch start
at which ranging is on in that cycle (with lb_adc_en as it stands in cycle 0),
so the first epoch after a start has a replica phase of 0, and they return to
the reset state in the cycle after ranging goes off. A hold loses the
replica's position, and with it every slew that has run. After you turn
ranging on again, write the slews again before the epoch start at which the
replicas start. Such a write replaces a slew kept from before the stop, while
a later write adds to it.

- The NCO is a 32-bit fraction with an 11-bit chip count (0 to 2,045). Each
  cycle it adds the channel's rate word (default 0x4000_0000, a quarter chip a
  sample). A carry out advances the chip count and steps the generator.
- The generator is a Gold code of two 11-bit shift registers. G1 has the
  feedback G1[10] xor G1[1] and G2 has G2[10] xor G2[7] xor G2[4] xor G2[1];
  each shifts left and takes its feedback into bit 0. The chip is G1[10] xor
  G2[10], and chip 1 multiplies the sample by -1.
- When the chip count wraps from 2,045 to 0, G1 is loaded with all ones and G2
  with the channel's ``CODE_SEL``. Core reset sets the fraction and the chip
  count to 0 and loads the generators in the same way.
- The rate word and ``CODE_SEL`` are taken from their registers at every epoch
  start. A chip-count wrap in the step from cycle 8,183 to cycle 0 loads G2
  with the ``CODE_SEL`` taken at the epoch start before. With the replica at
  phase 0, a new ``CODE_SEL`` is therefore used from the second epoch start
  after the write, and a new rate from the first.
- The replica chip paired with the word in the read register in cycle n is the
  generator's chip in cycle n. Tap k uses the chip of k cycles earlier, from a
  delay line per channel that shifts every cycle.

Code slew. Writing ``CODE_SLEW`` with k (1 to 8,183) delays the channel's
replica by exactly k samples: from the next epoch start the NCO holds still for
k cycles. To advance the replica by j samples, write 8,184 - j. A write during
a slew replaces any slew not yet started. A slew written while the replicas are
held, or not yet started when ranging goes off, waits for the epoch start at
which they start, and runs from there. A slew starts only at an epoch start at
which ranging is on, so one queued for the epoch start at which ranging goes
off (the first after a calibration epoch that ends ranging, for example) waits
too. A slew that is running when ranging goes
off ends with it.

Move flag. Each channel has a move flag. It is set in every cycle in which the
channel's replica does not advance normally: while a slew holds its NCO, while
the replica is held in its reset state (ranging off) and throughout core
reset. It is set whatever channel the current epoch belongs to. The history
controller reads and clears the flag when it records an epoch of that channel
(`History controller`_), so every epoch whose correlation or block a replica
move could smear is recorded invalid. This covers the epoch in which a
channel's own slew runs, the channel's next epoch after a slew that runs in an
epoch of the other channel, and the epochs around each start of the replicas.

Example. After core reset, you set ``CTRL.RX_EN`` and ``CTRL.CAL_EN`` in
cycle 4,000 of epoch 0, with ``CAL_PERIOD`` 3 and N = 1. Epoch 2 is then the
first calibration epoch. The replicas are held until the start of epoch 1, and
the flags give these records:

.. list-table::
   :header-rows: 1

   * - epoch
     - channel
     - replicas
     - record
   * - 0
     - rx
     - held in every cycle, the last one included
     - invalid, and the rx flag stays set, because it is set again in the
       recording cycle
   * - 1
     - rx
     - run from phase 0
     - invalid (rx flag still set), rx flag cleared
   * - 2
     - lb
     - run
     - invalid (lb flag set since reset), lb flag cleared
   * - 3, 4
     - rx
     - run
     - valid, first partner measurement after epoch 3
   * - 5
     - lb
     - run
     - valid, first loopback measurement

Turning ranging off and on again works in the same way. The epoch in which
ranging comes back on takes the place of epoch 0, and the next epoch of each
channel after it is recorded invalid.

Replica phase. At every epoch start that the front end takes, each channel's
replica phase is latched as REP = (-X) mod (8,184 x 256), with
X = 1,024 x (chip count) + fraction[31:22], in samples with 8 fraction bits.
REP is where the replica's code period begins, in samples after the core epoch
start. A replica that is held at that start gives 0, and one that starts there
gives 0 too. The front end takes the start of every epoch that begins with
ranging on or follows a ranging epoch, so only an epoch in which ranging comes
back on after an idle epoch records an older value, the one latched at the
last start that the front end took (see `Clock gating`_).

Implementation notes. Settings taken at an epoch start act from cycle 0: the
phase in cycle 0 is ``CARR_PHASE``, the step from cycle 0 to cycle 1 uses the
new frequency and code rate, and the new requantizer shift applies to the
epoch's first sample. epoch_cal must therefore be valid from cycle 0 of its
epoch. One carrier NCO serves both channels, because its phase is reloaded at
every epoch start and only the epoch's channel is mixed.

The code delay lines hold NUM_TAPS + 1 chips, so that their outputs line up
with the central sample register. They shift while the replica runs, hold
while ranging is off and are cleared by core reset. A slew is queued by the
one-cycle pulse on cfg_rx_slew_wr, with the value that cfg_rx_slew shows in
that cycle. A pulse in cycle 0 starts its slew at that epoch start, since its
write was completed in the cycle before. rx_moving is high in every cycle in
which the rx NCO does not step, whether a slew or a hold stops it, and the
history controller's rx flag takes it in the same cycle (lb alike).

Since each chip is paired with its word in the read register, the stages after
it do not move the correlation peak. A word captured D samples after the
replica chip that it carries peaks at tap D + V + 2 plus the write clock's
phase, with V the occupancy.

Correlator bank
---------------

The central sample register (7-bit I and Q, ``first``, ``live`` and the
channel's NUM_TAPS delayed chips) is registered again in each of the four tap
groups, each of which drives NUM_TAPS/4 taps. These group registers are kept
apart in synthesis.

Each tap holds two slots, each of a 20-bit I and a 20-bit Q accumulator. For a
sample with ``live`` set, the active slot adds the sample, negated when the
tap's chip is 1. A sample with ``live`` clear adds nothing. When the sample
flagged ``first`` reaches the accumulators, the slots swap and the sample goes
into the newly active slot, which is clear.

Dump. In the NUM_TAPS cycles after the swap the idle slots shift towards tap 0,
one tap a cycle, and the bank presents tap 0's word first. Each word is
{round(I), round(Q)}, with round(a) = (a + 8) >> 4 in 20-bit arithmetic, I in
the upper half. Zeros shift in from the last tap, so the idle slots are clear
when the dump ends.

Clock gates. Each group has a gate for each slot. A slot's gate opens while it
is active and a live sample is in its group register, or while the bank dumps.
The group registers have a gate that opens while a live sample or a first flag
is in the central sample register. Below the active slots' gate each tap has
two gates of its own for the upper bits of its I and Q sums (Split
accumulators, below).

Slot roles. In the implementation each tap keeps its running sum in an active
slot and the finished sum in an idle slot. At the swap the active slot's sum
moves to the idle slot and the active slot restarts with the sample, which has
the effect of the swap described above without a slot select in the
accumulate loop. The active slots' gate therefore opens for a live sample or a
first flag in the group register, and the idle slots' gate for the first flag
and during the dump. The idle slots hold the upper 17 bits of each sum, which
are all that the rounding needs. Each group gates its own group register.

Split accumulators. Each active I and Q sum is kept as 8 low bits and 12 upper
bits. The low bits take the low add (sign flip, 8-bit add with the chip as
carry in, restart on ``first``) on every edge of the active slots' clock. The
upper bits sit behind a gate of their own in the tap, one for I and one for Q,
below the active slots' gate, and take an edge only when they change. Because
a sample has at most 7 bits, one sample moves the upper bits by -1, 0 or +1,
namely by the carry out of the low add less the sign of the sign-extended term.
The upper gate therefore opens when ``first`` is set or when that carry differs
from that sign. Each upper register holds the sum's upper bits less one
pending step of +1 or -1, and a register of its own behind the same gate keeps
that step's direction, which is the carry of the move that set it. In a cycle
in which the gate opens, the upper bits take their value with the pending step
applied, and the new carry becomes the pending step. ``first`` restarts them at
-1, 0 or +1 less its own step. Their next value therefore follows registers
only and does not switch with the carry or sign of each sample, as it did with
the step taken at once (release 1.2 to 1.5), when the step and restart logic
took back about 0.8 of the 1.0 mW that the upper gates saved. The swap takes
the upper bits with the pending step applied, so the dump word and the
accumulate loop of one cycle are unchanged, and each upper gate drives 13
registers. The upper bits' next value is right only in a cycle in which their
gate opens, so the enable must be exact in both directions. A formal proof
holds the tap's sum equal to that of the release 1.1 tap after every edge
(``tests/formal/corr_tap``).

Choice of the split. Each live sample clocks every low bit and every upper
gate, and an upper register only when its gate opens. The rate at which the
upper bits move was measured over the workload run with ``make carry-probe``
(the mean sample magnitude was 63.0 for I and 0.9 for Q). The Q rate does not
fall with more low bits, because Q's sums stay near zero, and each crossing of
zero changes all the upper bits.

.. list-table::
   :header-rows: 1

   * - low bits
     - upper edges a sample, I
     - upper edges a sample, Q
     - clock-pin events a tap and sample, gate for each of I and Q
     - the same, one gate for both
   * - 7
     - 0.491
     - 0.010
     - 22.5
     - 27.9
   * - 8
     - 0.246
     - 0.009
     - 21.1
     - 23.1
   * - 9
     - 0.123
     - 0.009
     - 21.5
     - 21.9
   * - 10
     - 0.062
     - 0.009
     - 22.7
     - 22.4
   * - 12
     - 0.017
     - 0.009
     - 26.2
     - 25.4

The events count each gate's clock pin as one, although its internal energy at
ss is 0.021 pJ a cycle against 0.031 pJ for a register's clock pin. Eight low
bits with a gate for each of I and Q give the fewest events. One gate for both
would also clock Q's upper bits on each of I's carries, which in the workload
are 26 times as frequent. Weighting each gate's clock pin by its energy keeps
the same order (20.5 events for 8 bits with two gates, 21.6 for 9 bits with
one). The gates are
instances of the ``clock_gate`` wrapper rather than inferred from an enable,
because synthesis puts at most eight bits behind an inferred gate and would
build two gates for each 12-bit group. The upper register's next value is
chosen between its value plus one and minus one by the pending step, all of
which change only when the register does.

Upper gate timing. The enable runs from the group's chip and sample registers
through the sign flip, the 8-bit low add and the comparison of its carry with
the sign to the gate's GATE pin, 6.9 ns at ss by synthesis's timing with ideal
clocks. The gate's latch closes at the next rising edge of the
active slots' clock, so the enable settles with 4.5 ns to spare after the
0.37 ns uncertainty and the gate's 0.45 ns setup. The low accumulate loop takes
6.0 ns, against 9.7 ns for the released 20-bit loop. The upper gates lie one
gate level below the registers beside them, about 0.3 ns at ss for a
sdlclkp_4 with 12 registers. The clock trunk keeps the tree balanced only if
it drives these gates in place of a leaf of the slot gate.

Power of the split. The reason for the split is the correlator row (u_corr) of
the unit table of ``make power-breakdown`` at ss_100C_1v60 in the full-load
window, 5.77 mW on run 22, of which the active accumulators' 1,280 registers
clocking in every live sample were the largest part. A live sample is in the
group registers in every cycle of the full-load window (10,799 of 10,799). The
prediction below takes the clock-pin energies of the ss library at 81.84 MHz.

.. list-table::
   :header-rows: 1

   * - figure, 32 taps, each live sample
     - release 1.1
     - split at 8 bits
   * - registers clocked on every live sample
     - 1,280
     - 512
   * - upper registers clocked behind their gates (mean)
     - none
     - 98
   * - gate clock pins switched
     - none
     - 64
   * - carry registers
     - none
     - none
   * - register and gate clock-pin internal power
     - 3.22 mW
     - 1.64 mW
   * - clock-pin capacitance switched by the tree
     - 2.1 pF
     - 1.1 pF

The correlator row is predicted to fall by 1.57 mW, to about 4.2 mW. The clock
network row is predicted to fall by about 0.2 mW for the pin capacitance, plus
the wire and about half of the slot gates' leaves, which are not estimated.
Idle power does not change, because no live sample reaches the taps in an idle
epoch and the upper gates see no edge. The measured saving of the layout run is
recorded in the run records.

Dump timing. dump_valid rises three cycles after sample_first with tap 0's
word, and the following taps come one a cycle, with dump_tap counting from 0.
The first swap after core reset ends no epoch, so its dump is shifted out with
dump_valid low.

History controller
------------------

The history controller owns port 0 of the six macros. Port 1 is tied off.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - u_hist_rx0, u_hist_rx1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - partner history; slot bit 3 selects the macro
   * - u_hist_lb0, u_hist_lb1
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - loopback history
   * - u_tab_tx, u_tab_rx
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - transmit and receive delay tables

Each channel's history is a ring of 16 epoch slots of 64 words. Word (slot, tap)
lies at address {slot[2:0], tap[5:0]} of macro slot[3].

Epoch record. At the end of each ranging epoch (and of the first epoch after
core reset) the controller records the epoch's channel c, its occupancy, its
validity, the low 16 bits of ``EPOCH_COUNT`` and c's replica phase. The epoch
is valid if c's buffer was running at the end, the buffer reported no fault,
and c's move flag is clear. A flag set in the epoch-end cycle itself counts as
set. Recording the epoch clears c's flag, unless the flag is set again in that
same cycle, and leaves the other channel's flag as it is. Core reset sets both
flags. The end of an idle epoch records nothing, and both flags keep their
values through it.

Dump. The dump goes to the next slot of the epoch's channel. When the last word
is written, that slot becomes the channel's newest, its record holds
{valid, occupancy}, and the controller signals the discriminator.

Port priority. Each macro serves one access a cycle, in this order: dump
writes, register window accesses, discriminator reads. A window access waits
for the dump to finish and then takes one cycle from the discriminator, which
waits. The macros give read data after the falling edge, and every data output
goes straight into a register beside its macro.

Timing of the ports. A record is armed at the epoch end and used by the next
dump, so a dump that no epoch end preceded (the first one after core reset) is
not written. After core reset every newest slot is 0, and the first dump of a
channel goes to slot 1. Read data reaches the register window and the
discriminator exactly three cycles after the access is issued or granted.
``win_done`` also comes three cycles after issue for a write, and a window write
to a history never reaches the macro. The dump of a history blocks window
accesses to both of its macros from its first word to its last. ``done`` is
high in the cycle after the last word, when the newest slot, epoch, replica
phase and slot record already hold the new values.

Macro clocks. Each macro is clocked on the edges at which one of its ports is
selected and on one edge after each of them. Its wrapper registers the request
into csb_q, web_q, addr_q and wdata_q at edge n, and the macro latches them at
edge n + 1. The macro gate (``u_macro_gate``, `Clock gating`_) takes the
enable ~csb_q | selected_q, where selected_q is a wrapper register that takes
~csb_q at every edge and is reset to 1. The gate therefore passes edge n + 1,
at which the select is latched, and edge n + 2, at which the macro latches the
inactive select again unless the next access follows. The deselecting edge is
needed because the macro's own control (``control_logic_rw`` in the kit's
transistor netlist of each macro) drives the word line enable from the
inverted clock and the latched select, and after a read the sense amplifier
enable as well, with precharge off. With the enable ~csb_q alone the clock
stopped low after each access, and the last row's word line stayed on until
the macro's next access, epochs later (design review, row RR1). The
behavioural model acts only on clock edges and shows none of this. Because
selected_q is reset to 1, the edges during reset and the first edge after it
also reach the macro, so a select latched at power-up or before a reset is
cleared. Both terms of the enable are registers on the wrapper's clock, so the
enable settles a whole cycle before the gate's latch closes, and the gate's own
setup and hold at its enable are those of any register-to-register path
through one OR gate. In shift mode scan_mode holds every macro gate open.

The gates are there because of the sign-off power report's per-macro internal
power at tt: 2.148 mW for each 512x32 macro and 1.492 mW for each 256x32 macro,
equal across the four history macros whatever their access counts, because
every ranging_clk edge reached them (11.7 of 33.6 mW of instance power). Over
the workload the busiest history macro (u_hist_rx0) now takes 62 edges an
epoch on average, 44 selected and 18 deselecting, against about 7,600 for every
history macro before.

Two checks hold the rule. In simulation, each wrapper judges every edge of
its clock at the falling edge after it, from the macro's clock pin and the
selects before the edge. A selected edge must reach the macro, and an edge
that reaches it must be selected or follow a selected edge or an edge in
reset. The check does not read the enable. ``make sram-edges`` runs the
workload on the RTL and sorts each macro's edges, cycle by cycle of its
wrapper's clock, into selected, deselecting and other edges. It fails on any
other edge, on a selected cycle without a macro edge, and on a run of selected
cycles with no deselecting edge after it. ``make review-sram-hold`` runs the
idle_gate test and fails when a macro keeps a select latched for more than one
core cycle with its clock stopped.

Timing of the macro clock. The gate puts one cell delay into the macro's
clock path. In the core_clk trunk (`Clock gating`_) the tap output, at
arrival A, feeds three kinds of branch into the wrapper:

.. list-table::
   :header-rows: 1

   * - clock pin
     - path from the tap
     - arrival
   * - csb_q, web_q
     - delay buffer, leaf
     - t_R = A + d_D + d_L
   * - addr_q, wdata_q, rdata
     - leaf, inferred gate
     - t_E = A + d_L + d_G
   * - macro clk0
     - leaf, macro gate
     - t_M = A + d_L + d_G

Here d_D is the delay buffer, d_L a leaf and d_G a gate, each at its own
load. Before the macro gates, clk0 sat on the leaf of csb_q and web_q, so t_M
was t_R. With t_cq the launching register's clock-to-output delay, d_in the
path to a macro input, t_h and t_s the macro's hold and setup, u_h and u_s
the hold and setup uncertainty, t_acc the macro's read delay from the falling
edge of clk0, d_out the path from dout0 to rdata, t_su rdata's setup and T
the core_clk period, the budgets are:

- hold at csb0 and web0: t_R + t_cq + d_in >= t_M + t_h + u_h, so the hold
  slack changes by d_D - d_G against the release without macro gates;
- hold at addr0 and din0: t_E + t_cq + d_in >= t_M + t_h + u_h, where both
  sides now pass a gate, so only the difference of the two gates' loads and
  leaves counts;
- setup at every macro input: t_X + t_cq + d_in + t_s + u_s <= t_M + T, with
  t_X = t_R or t_E, which gains what hold loses;
- setup of the half-cycle read: t_M + T/2 + t_acc + d_out + t_su + u_s <=
  t_E + T, so the read keeps T/2 - t_acc - d_out - t_su - u_s less the
  difference t_M - t_E.

The delay buffer stands in for a gate's delay, so d_D and d_G are close, but
each gate drives a single pin while a delay buffer drives a leaf, and the
padding of the leaves (`Clock gating`_) moves the register leaves and the
gate leaves apart. By the library's tables the macro gate alone (sdlclkp_4
driving the pin's 6.9 fF and about 10 fF of wire) takes about 0.33 ns at
ss_100C_1v60 and 0.11 ns at ff_n40C_1v95. On run 38, the release layout, the
half-cycle read keeps 3.546 ns of setup slack at ss_100C_1v60 and the macro
inputs keep 0.224 ns of hold slack at ff_n40C_1v95, in the functional mode
(path groups sram_read and sram_write of ``make worst-paths``). Every path
through a macro rests on the macros' typical view, so these figures are
estimates.

Discriminator
-------------

Block. After each dump the discriminator counts the channel's consecutive valid
epochs. An invalid epoch restarts the count. When the count reaches
N = ``CTRL.BLOCK_LEN`` + 1 (1 to 16), the channel's newest N slots form a block
and the count restarts at 0. Blocks therefore never overlap, because
overlapping blocks would give correlated measurements. Every replica move makes
the channel's next recorded epoch invalid (move flag), so no block spans a
move, and a count does not survive ranging off and on. Idle epochs are not
recorded and do not change the count.

Non-coherent sum. With e the block's slots and n its newest slot, and
d(e) = occ(e) - occ(n):

    P[k] = sum over e of I_e[k + d(e)]^2 + Q_e[k + d(e)]^2,   k = 0 .. NUM_TAPS-1

where a tap outside 0 to NUM_TAPS-1 reads as 0. A re-centring between the
block's epochs therefore does not move the peak.

Peak. kmax is the lowest k with the largest P[k]. With a = P[kmax-1],
b = P[kmax] and c = P[kmax+1], num = c - a and den = 2(2b - a - c), the
interpolation is delta = sign(num) floor(256 abs(num) / den), in 1/256 sample,
from a sequential divider. delta is 0 when den is 0 and when kmax is the first
or last tap, which also sets the edge flag. Since b is the largest, abs(delta) is
at most 128.

Raw delay. In samples with 8 fraction bits:

    raw = (REP(n) + 256 kmax + delta - 256 occ(n) - 256 x 3) mod (8,184 x 256)

REP(n) places the replica, the peak and the occupancy subtract the crossing,
and 3 is the fixed part of the latency up to the FIFO read register (capture
flop, FIFO write and the pointer synchronizer's lag beyond the occupancy).
The replica chip is paired with the sample in the read register, and both pass
the later stages together, so only the stages up to that register enter the
delay. A sample at the pin in core cycle m is in the read register in cycle
m + 3 + occ. With the peak at tap 20 + 3 + 3 for a delay of 20 samples beyond
the replica, the raw delay is REP + 20.

Table correction. ``TEMP`` is a temperature index with 8 fraction bits (i its
integer and f its fraction). For each table X, with entries in samples with 8
fraction bits, signed:

    corr(X) = X[i] + ((X[min(i+1, 255)] - X[i]) f) >> 8

with an arithmetic shift. The difference and the product are exact (33 and 41
bits), and the sum is taken modulo 2^32. The measurement is raw - corr(rx) on the partner
channel and raw - corr(tx) - corr(rx) on the loopback channel, as a 32-bit
signed number. It goes to the filter with the channel and the newest epoch's
number.

Run. A block is counted at every ``done`` of the history controller, with N as
``CTRL.BLOCK_LEN`` stands then, and forms once the count since the last block
is at least N. Each ``done`` that starts no run gives a ``meas_none`` pulse in
the next cycle, so the filter runs once for every dumped epoch. A run takes N,
``TEMP`` and the newest slot, epoch, replica phase and occupancy at its start.
It reads the four table entries first and then the history, tap by tap with the
block's epochs inside, one read a cycle. A tap shifted outside the bank is read
all the same and counts as zero. P[k] is kept only for the running maximum and
its two neighbours, so the sum needs no array. The measurement is the exact
difference taken modulo 2^32. At 48 taps and N = 16 a run takes about 870
cycles from ``done`` to ``meas_valid``, and the result outputs hold their
values until the next run starts. A block that completes while a run is busy
is dropped and reported as ``meas_none``, which at one dump an epoch does not
happen.

Budget, in core cycles from the epoch end:

.. list-table::
   :header-rows: 1

   * - step
     - 32 taps
     - 48 taps
     - 64 taps
   * - pipeline to the accumulators
     - 5
     - 5
     - 5
   * - dump to history
     - 32
     - 48
     - 64
   * - non-coherent sum, 16 epochs
     - 512
     - 768
     - 1,024
   * - read pipeline, interpolation, divider
     - 80
     - 80
     - 80
   * - four table reads and interpolation
     - 20
     - 20
     - 20
   * - filter run at the largest g, with a channel and a partner update (measured)
     - 382
     - 382
     - 382
   * - window accesses, one in 12 cycles at most
     - 50
     - 70
     - 90
   * - total
     - about 1,080
     - about 1,380
     - about 1,670

The statement of work asks for the filter to finish within 2,000 cycles of
each epoch end. This specification reads that as the end of each ranging epoch
and of the first epoch after core reset, which are the epochs after which the
filter runs. An idle epoch correlates no samples and gives no measurement, and
the next run's time update covers it through the epoch gap g, with the same
result as a run of its own (`Filter arithmetic`_). A run
after every idle epoch would also open the ranging gate in each of them and add
to the idle power that the specification limits. No solution interrupt is
raised after an idle epoch.

Kalman filter
-------------

The filter has three states, clock offset o, range r and hardware delay h, all
in samples with 8 fraction bits. Each is a random walk, so the time update only
adds the process noise ``KF_Q_*`` to the diagonal of the covariance. There are
three kinds of scalar measurement:

.. list-table::
   :header-rows: 1

   * - measurement
     - row h
     - source
   * - partner code delay
     - [1 1 1]
     - discriminator, partner channel
   * - loopback delay
     - [0 0 1]
     - discriminator, loopback channel
   * - partner's measurement of this terminal's code
     - [-1 1 1]
     - ``PARTNER_MEAS`` with ``PARTNER_EPOCH``

Every measurement is ambiguous by one code period, so each innovation is
wrapped into -4,092 to +4,092 samples before use.

The partner's value arrives late, after crossing the link. At each partner
channel measurement update the filter stores the predicted third measurement,
-o + r + h after the update and wrapped into one code period, in a ring of 32
entries. Each entry is tagged with the low 12 bits of the number of the
block's newest epoch, and an entry is dropped once it is 2,048 epochs old. A
partner value is compared with the entries whose tag equals its
``PARTNER_EPOCH`` modulo 4,096, and the newest of them is used. The value is
rejected and counted in ``KF_REJECTS`` if ``PARTNER_EPOCH`` does not lie 0 to
2,047 epochs before the run's epoch. It is also rejected if no entry matches,
because its block is older than the 32 newest partner blocks or than 2,048
epochs, or its epoch ended no partner block.

Link range. A partner value is accepted only while its block is among the 32
newest partner blocks and less than 2,048 epochs (204.8 ms) old. With
N = ``CTRL.BLOCK_LEN`` + 1 and no calibration epochs the reach is 32 N epochs.
Calibration epochs lengthen it, because they add no partner block, up to
1,024 epochs at N = 16 with a calibration epoch in every other epoch. The age
limit therefore does not shorten the reach in steady ranging. The value can
reach the bus no earlier than two one-way light times after its epoch (this
terminal's code out to the partner, and the partner's measurement back over
the crosslink), plus the partner's own block of N epochs and its processing. With 10 ms allowed for the partner's processing
and the software path, the longest one-way light time that the ring serves is
(3.2 N - 0.1 N - 10) / 2 ms. You must choose ``CTRL.BLOCK_LEN`` for the link's
range from this table:

.. list-table::
   :header-rows: 1

   * - N (``CTRL.BLOCK_LEN``)
     - reach
     - longest one-way light time
     - one-way link range
   * - 1 to 3 (0 to 2)
     - 32 to 96 epochs, 3.2 to 9.6 ms
     - none
     - none
   * - 4 (3)
     - 128 epochs, 12.8 ms
     - 1.2 ms
     - 360 km
   * - 5 (4)
     - 160 epochs, 16.0 ms
     - 2.75 ms
     - 824 km
   * - 6 (5)
     - 192 epochs, 19.2 ms
     - 4.3 ms
     - 1,289 km
   * - 8 (7)
     - 256 epochs, 25.6 ms
     - 7.4 ms
     - 2,218 km
   * - 10 (9)
     - 320 epochs, 32.0 ms
     - 10.5 ms
     - 3,148 km
   * - 12 (11)
     - 384 epochs, 38.4 ms
     - 13.6 ms
     - 4,077 km
   * - 16 (15)
     - 512 epochs, 51.2 ms
     - 19.8 ms
     - 5,936 km

Beyond about 5,900 km no value of N serves the link, and every partner value is
rejected. Ranging off and on does not clear the ring, but every filter run
drops the entries that have grown 2,048 epochs old, and the first run after an
idle stretch of 2,048 epochs or more empties the ring. A stale entry cannot
match a later value, even though its tag repeats every 4,096 epochs, because
it is dropped before its tag comes round.

The fixed-point formats, the update sequence and the divider are given in
`Filter arithmetic`_.

Filter arithmetic
~~~~~~~~~~~~~~~~~

The filter works in exact integer arithmetic. Values are rounded or saturated
only where this section says so. The covariance is kept with 8 fraction bits
below the registers' LSB, so that its rounding stays far below the smallest
``KF_R_*``.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - unit of one LSB
   * - state x_o, x_r, x_h
     - 32 bits signed
     - 2^-8 sample (the state format)
   * - ``KF_Q_*``, ``KF_R_*``, ``KF_P0``, ``KF_P_*``
     - 32 bits signed
     - 2^-16 sample^2 (the covariance format)
   * - covariance P_oo, P_rr, P_hh, P_or, P_oh, P_rh
     - 40 bits signed
     - 2^-24 sample^2 (the inner covariance format)
   * - column g = P h'
     - 42 bits signed, exact
     - inner covariance format
   * - innovation variance S
     - 44 bits signed, exact, below 2^43
     - inner covariance format
   * - residual d = g - rnd(S K)
     - 42 bits signed, in g's register once K g has been issued
     - inner covariance format
   * - gain K
     - 18 bits signed, 16 fraction bits, -(2^17 - 1) to 2^17 - 1
     - 2^-16
   * - innovation nu
     - 21 bits signed, -1,047,552 to +1,047,551
     - state format
   * - epoch gap g
     - 32 bits unsigned
     - one epoch
   * - prediction ring entry
     - valid bit, 12-bit tag (epoch number mod 4,096), 21-bit signed
       prediction from -1,047,552 to +1,047,551
     - one epoch (tag), state format (prediction)

The covariance LSB is the square of the state LSB, so the default ``KF_R_RX``
of 0x0001_0000 is 1 sample^2 and the default ``KF_P0`` of 0x0100_0000 is
256 sample^2. A register value v enters the filter as 2^8 v, and ``KF_P_*``
read the inner value divided by 2^8 and rounded down. Four operators are used
below, on integers:

- sat(v) clamps v to -2^31 .. 2^31 - 1.
- satp(v) clamps v to -2^39 .. 2^39 - 1.
- rnd(v) = floor((v + 2^15) / 2^16), which rounds a product to the nearest
  integer with halves going up.
- wrap(d) = ((d + 1,047,552) mod 2,095,104) - 1,047,552, where mod gives a
  result from 0 to 2,095,103 for every d. 2,095,104 is 8,184 x 256, one code
  period in the state format.

Run. The filter runs once for each pulse of meas_valid or meas_none from the
discriminator. In the cycle of the pulse it takes ``KF_EN``, the run's epoch
number E = ``EPOCH_COUNT`` - 1, and with meas_valid the measurement z and its
channel. E is the epoch whose end started the run, and for a measurement it is
also the newest epoch of its block. The run also takes the pending partner
pair, if there is one. A run then performs these steps in order:

#. Time update and ring age. The epoch gap is g = (E - E') mod 2^32, where E'
   is the previous run's E (the value that ``KF_EPOCH`` holds). The first run
   after core reset takes g = 1. Then P_oo = satp(P_oo + 2^8 g Q_o),
   P_rr = satp(P_rr + 2^8 g Q_r) and P_hh = satp(P_hh + 2^8 g Q_h), with Q
   from ``KF_Q_OFFSET``, ``KF_Q_RANGE`` and ``KF_Q_HW``, and with each product
   g Q exact. The state and the
   off-diagonal terms do not change. Every valid ring entry whose age
   (E - tag) mod 4,096 is 2,048 or more is marked invalid. If g is 2,048 or
   more, every entry is marked invalid instead, because the age modulo 4,096
   is then ambiguous. This step runs whatever ``KF_EN`` holds.
#. Channel measurement, with meas_valid and ``KF_EN`` set. The update below
   runs with h = [1 1 1] and R = ``KF_R_RX`` on the partner channel, or
   h = [0 0 1] and R = ``KF_R_LB`` on the loopback channel, and with
   nu = wrap(z - (h_o x_o + h_r x_r + h_h x_h)).
#. Prediction, after a partner channel measurement only. The filter writes
   wrap(sat(-x_o + x_r + x_h)), from the state after step 2, into the ring
   with the tag E mod 4,096.
#. Partner measurement, with a pair taken and ``KF_EN`` set. The ring is
   searched for valid entries whose tag equals ``PARTNER_EPOCH`` mod 4,096,
   and the newest of them is used. No entry matches if
   (E - ``PARTNER_EPOCH``) mod 2^32 is 2,048 or more, that is, if
   ``PARTNER_EPOCH`` lies 2,048 or more epochs before E or after it. With a
   match, the update below runs with h = [-1 1 1], R = ``KF_R_PARTNER`` and
   nu = wrap(``PARTNER_MEAS`` - stored prediction), on the state after
   step 3. Since wrap(v - p) = wrap(v - wrap(p)) for every p, nu is the same
   as with the unwrapped prediction. If no entry matches, the pair is
   rejected: the filter pulses reject, ``KF_REJECTS`` counts up (it holds at
   65,535) and the state does not change.
#. End. The filter pulses solution and loads ``KF_EPOCH``, then applies
   LOAD if it is set.

In steady ranging every epoch end starts a run and g is 1. The filter does not
run after an idle epoch, and the next run's g counts the idle epochs too. The
terms g Q_i of one run all have the sign of Q_i, so satp(P_ii + 2^8 g Q_i)
equals g one-epoch time updates in a row, and the filter's result does not
depend on which epochs ran. A gap of 2^32 epochs or more (about 5 days) is
counted modulo 2^32, so after such a gap the ring's entries can stay valid and
a pair can match a prediction that old. After ranging has been off for days,
write LOAD before you turn it on again.

Measurement update. For a row h with elements in {-1, 0, 1}, noise R and
innovation nu, the filter computes every value from x and P as they stand
before the update:

#. g_i = h_o P_io + h_r P_ir + h_h P_ih for i = o, r, h, where P_ro stands
   for P_or and so on. Because h has no other values, hPh' and hP need no
   multiplication.
#. S = h_o g_o + h_r g_r + h_h g_h + 2^8 R. If S is 0 or negative, the update
   ends here and x and P keep their values.
#. K_i = sign(g_i) min(floor(2^16 abs(g_i) / S + 1/2), 2^17 - 1).
#. d_i = g_i - rnd(S K_i) for i = o, r, h.
#. x_i = sat(x_i + rnd(K_i nu)) for i = o, r, h.
#. P_ab = satp(satp(P_ab - rnd(K_a g_b)) - rnd(K_b d_a)) for ab = or, oh,
   rh, and P_aa = satp(satp(P_aa - rnd(K_a g_a)) - rnd(K_a d_a) + 6) for
   aa = oo, rr, hh.

Step 6 is the Joseph form of the update, P - K g' - g K' + S K K', which
equals (I - K h) P (I - K h)' + K R K' for every K, written as
K_a g_b + K_b d_a. It is positive semidefinite whatever the gain's rounding
and saturation, so the gain's rounding does not reach P as a first-order
error. Each term K_a g_b + K_b d_a is off by less than 2 inner LSBs (two
roundings, and the rounding of d times a gain below 2). By Gershgorin's
theorem the six errors move an eigenvalue of P by less than 6, which the 6
added to each variance covers. P therefore stays positive semidefinite from a
load or reset to every later update, as long as ``KF_P0``, ``KF_Q_*`` and
``KF_R_*`` are 0 or more and no variance reaches the saturation limit, and S
stays at least 2^8 R, so a positive ``KF_R_*`` never makes an update end at
step 2. The variances then never become negative. The filter does not clamp
a negative register value, which is outside its range and can make a variance
negative. The 6 inner LSBs are 6 x 2^-24 sample^2 an update, 2.3% of one
``KF_R_*`` LSB.

The multiply-accumulate unit forms each 18 x 44-bit product exactly in 62
bits, rounds it once with rnd and saturates only the sum, with sat for the
state and satp for the covariance. It forms d_i with S as the multiplicand and
g_i as the addend, and takes the 6 of step 6 into its rounding constant. The divider is a
restoring divider that gives one quotient bit a cycle. For a gain it first
compares abs(g_i) with 4S. If abs(g_i) is at least 4S the gain saturates at once.
Otherwise 19 steps give q = floor(2^17 abs(g_i) / S), and the gain magnitude
is (q + 1) / 2, rounded down, limited to 2^17 - 1. A quotient that would
exceed the gain range therefore saturates and never wraps. S of 0 or below
never reaches the divider. The same divider forms wrap(d) from the remainder
of d + 1,047,552 + 2,095,104 x 2^13, which is positive and below 2^35 for
every d the filter can form, divided by 2,095,104. It forms both the wrapped
innovation and the wrapped prediction that step 3 stores.
The time update forms g Q_i in a serial multiplier, one bit of g a cycle from
the top, and limits the partial product to -2^32 .. 2^32 - 1. With P_ii and
Q_i of 0 or more the limit changes no result, because a term of that size,
times 2^8, saturates the sum.
With g of 0 or 1 the multiplier takes the last bit only.

Prediction ring. The ring holds the 32 most recent predictions, each with a
valid bit and its 12-bit tag. Each write replaces the oldest entry. Core reset
and LOAD mark every entry invalid, and ranging off and on leaves the entries as
they are. An entry is not consumed when a partner pair uses it. The ring is a
shift register read at its oldest entry. From the start of every run it
rotates once round in 32 cycles, beside the time update and the channel
update, and the age check of step 1 clears each entry's valid bit as it
passes. The prediction write, the search and the solution pulse wait until
that rotation has ended. Every valid entry is younger than 2,048 epochs after
each run, and a run with a smaller gap adds less than 2,048 to each age, so
the 12-bit age is the true age and a 12-bit tag names exactly one epoch within
the last 2,048. A pair whose block is older than the 32 newest partner blocks
or than 2,048 epochs, or whose epoch was not the newest epoch of a partner
block, finds no entry and is rejected. The search rotates the ring once round
again and reads all 32 entries, one a cycle, whatever it finds.

Partner pairs. A write to ``PARTNER_EPOCH`` submits the pair, with
``PARTNER_MEAS`` as it stands at that write. A pair submitted before a run
starts is taken by that run, and one submitted during a run is taken by the
next. A second pair submitted before that run replaces the first.

Filter off. With ``KF_EN`` clear a run performs the time update only. The
measurement is not used, no prediction is written, and a pair that the run
takes is dropped without counting as a rejection.

LOAD. A write of 1 to ``KF_CTRL.LOAD`` requests a load, which the first run
that starts after the write applies at its end. The filter then sets x_o, x_r
and x_h from ``KF_X_OFFSET``, ``KF_X_RANGE`` and ``KF_X_HW``, sets P_oo, P_rr
and P_hh to 2^8 ``KF_P0`` and the off-diagonal terms to 0, and marks the ring
invalid. The updates of that run are overwritten, so after its solution interrupt the
state reads exactly the initial values, and LOAD reads 0 again. The next run's
gap counts from the loading run, whose epoch ``KF_EPOCH`` holds, so idle
epochs after a load add their process noise as any others do. LOAD is applied
whatever ``KF_EN`` holds.

Timing. A run starts on the discriminator's pulse, which follows the dump of
the epoch that just ended, and it ends with the solution pulse at most 400
cycles later. A run with a partner channel update and a partner update takes
289 cycles from its start pulse to its solution pulse with g of 0 or 1, and 382
cycles with any larger g, because the multiplier then takes all 32 bits of g.
Without a partner pair the 32-cycle ring search is left out. A run takes at
least 33 cycles, because its solution pulse waits for the ring's age rotation.
busy is high from the cycle after the start pulse to the cycle of the solution
pulse. ``KF_EPOCH`` is loaded with E in the cycle of the solution pulse. The
state and covariance registers change while a run proceeds, so you should read
them after the solution interrupt. A start pulse that arrives during a run is
ignored, which cannot happen in normal operation because the discriminator
gives one pulse for each processed epoch.

At the ports, meas_channel is 1 for the loopback channel. kf_load and
partner_wr are one-cycle pulses from the register file. The filter holds a
LOAD request from kf_load, and it reads partner_meas and partner_epoch in the
cycle after partner_wr, when both registers hold the new pair.

Register interface and interrupts
---------------------------------

Software reaches the engine through a 32-bit AHB-Lite slave in the hclk
domain. Each access crosses into core_clk through a four-phase request and
acknowledge handshake, and the register file carries it out in the core
domain. The registers, windows and access outcomes are in the interface
document.

The slave takes the address phase, takes HWDATA in the first data cycle and
holds HREADYOUT low while the request crosses. The bridge captures the request
in core_clk only after the synchronized request has risen, and the response in
hclk only after the synchronized acknowledge has risen, so no word is sampled
while it changes. The register file answers a register access in the cycle
after the request and passes a window access to the history controller,
holding win_req until win_done.

hresetn clears the slave and the response registers, but not the acknowledge
and core-ready synchronizers, because the first transfer after the release
must see the core's true state. A request that an AHB reset withdraws can
still be answered by the core, and that late acknowledge could complete the
next request. Each request therefore carries a tag bit that flips whenever the
request drops, and the slave takes only an acknowledge that echoes the current
tag. The scheme needs the hclk period to be shorter than three core_clk
periods (hclk above 27.3 MHz), because the acknowledge of a withdrawn request
can last a single core cycle and the next response follows it three cycles
later at the earliest. hclk can run from 27.3 to 50 MHz, and the
constraints time it at 50 MHz.

``KF_CTRL.LOAD`` reads 1 from the write until the end of the first filter run
that starts after it. ``IRQ_STATUS.EPOCH_INVALID`` is set when the dump of an
epoch recorded invalid ends, about NUM_TAPS + 5 cycles after the epoch end, if
the channel's enable (``CTRL.RX_EN`` for the partner channel, ``CTRL.CAL_EN``
for loopback) is set in that cycle.
irq passes through a synchronizer that hresetn does not clear, so it keeps
following ``IRQ_STATUS`` across an AHB reset.

Floorplan
---------

The outline is 1.5:1, wider than tall. Starting utilization is the standard-cell
area of the synthesized netlist, scan flops and taps included, over the core
area that the macros and their halos leave free, and is 45%. The six macros
take most of the core: 1.52 mm2 against about 0.44 mm2 of cells, which gives a
die of 2,001.80 by 1,334.54 um (2,671,482 um2) in release 2.3, within the
outline goal of 2,690,000 um2.

flow/floorplan.tcl derives the outline from the netlist. It sums the standard
cells at scan size, reserves one 0.46 um tap every 28 um of row, and solves for
the core width that gives the die its aspect with the margins included. The
macro edges that face the band are then put near 0.8 um above a global-route
grid line: the bottom row is picked from the first five rows beyond the margin,
and the top row from the last five below it, each by the worse of the two macro
heights' misses (1.18 and 0.98 um on run 56), so the die stays 1.5:1 to the
0.01 um grid. Because the alignment takes rows, the core is widened a site at a
time until the rows between the aligned edges hold the netlist at 45%. An
aligned top row comes only every fifth row, so where the top row jumps by five
rows the free area jumps with it, and for some netlist sizes the sized
utilization falls to about 43.8%. The spare clusters are not part of the
netlist and sit on top of the 45% (about 0.8% of the free area). ``make
check-floorplan`` measures the placed rows, with cells at their placed sizes:
45.6% on run 56 (about 45.1% at synthesized sizes), and 46.4% with the spares.

The goal leaves little room. By a model of flow/floorplan.tcl, release 2.3's
die crosses 2,690,000 um2 when the standard cells at scan size reach about
440,900 um2, 0.94% more than release 2.3's 436,773 um2 (about 157 scan flops).

::

                     north: AHB pins above channel C
 +---------------+-A-+---------------+--C--+-----------+
 | u_hist_lb0 MY |   | u_hist_lb1 R0 |     | u_tab_rx  |   port 0 down
 +---------------+   +---------------+     +-----------+
 | rx cap/EB | front end | tap groups 0..3 | discrim | kalman | epoch | east pins
 | lb cap/EB |           |                 | hist_ctrl | ahb, regfile |
 +---------------+   +---------------+     +-----------+
 | u_hist_rx0    |   | u_hist_rx1 MX |     | u_tab_tx  |   port 0 up
 |  R180         |   |               |     |  MX       |
 +---------------+-A-+---------------+-----+-----------+
   west: ADC pins and lb_adc_en            south: core_clk, scan

Both macro rows sit flush with the core edges, with their port 0 pins facing the
logic band. The core sits at least 10 um inside the die, and that margin
holds no rows, so pins that face outward can still be wired. Those are the
port 1 ties of every macro and the control pins at a row's end. The block's
pin nets use the margin too: on run 56, 92 nets run more than 2 um along it,
most of them AHB and ADC pin nets. The 93 AHB pins span 127 um over channel
C's 96 um, so about 15 um of them on each side lie over u_tab_rx and
u_hist_lb1, and their nets jog along the north margin to the channel. There
the horizontal layers (met1 and met3) carry them, 14 met3 tracks in 10 um, and
the busiest cross-section on run 56 holds 11 met3 and 5 met1 wires. Along the
west and east edges met2 and met4 carry the wires, 21 met2 tracks in 10 um.
Run 56 routes the margin with no DRC fault. The west history macros are
mirrored to face channel A, at least 25 um wide, because port 0's control pins
lie on the macro's left edge. The band carries the data west to east. Each
capture unit is fenced within 50 um of its pins. core_clk enters through the
south channel nearest the middle. The registers of lb_adc_en, mod_epoch and mod_chip stay where timing-driven
placement puts them. With the reset arcs timed, placement and repair see
core_rst_n's way to each pin through the core reset tree and the register's
clear, and keep the registers near the tree. Release 2.0 moved the registers
of lb_adc_en and mod_chip beside their pins, and drove the three clears from
the tree's root through a buf_16 or inv_16 branch of their own, kept from
repair, which saw no path through a clear. On the 2.1 trial layouts with those
registers beside their pins and no branch, the tree's branch across the band
left lb_adc_en 6.02 ns and, on another, mod_chip 5.64 ns after core_rst_n, so
setup was under its 1.0 ns aim.

.. list-table:: core_rst_n to the core_clk output pins at ss, in ns (bound 6.5)
   :header-rows: 1

   * - pin
     - release 2.0, run 46
     - 2.1 trial layout of this branch
   * - lb_adc_en
     - 3.993
     - 5.248
   * - mod_epoch
     - 4.972
     - 4.924
   * - mod_chip
     - 4.630
     - 4.828

Every ADC lane takes the same delay cell (dlygate4sd3_1) in
front of its capture flop, because hold repair chose them lane by lane and
spread one port's lanes by 0.558 ns at ss (run 36).

SRAM input slew. The SRAM views limit the slew at the address and mask pins to
0.04 ns, which no cell of the library meets at ss: a buf_8 beside the pin gives
about 0.05 ns. The bound used instead is 0.15 ns. A drive-4 scan flop
(sdfxtp_4) beside a pin, driving the pin's 6.9 fF and about 8 fF of wire, gives
0.106 ns at ss_100C_1v60 by the library's tables, and the rest is margin for
extraction. Every data and control input of both ports (addr, din, wmask, csb
and web) is held to the bound. The layout's run-time copies of the SRAM views
carry it, so repair places a driver beside each pin, and the project's check
sram-slew judges the routed design at ss in both modes. The constraints cannot
name these pins, because the timer takes a slew limit only on the design, its
ports and its clocks. The SRAMs' setup and hold tables do not change with slew,
and every path through a macro is an estimate, because the views are typical
only.

Spare cells
~~~~~~~~~~~

The block carries clusters of spare cells in its base layers, so that a later
fix can be made in the metal layers alone. Each cluster holds one cell of each
kind below and a tie cell. The mix follows the routed netlist of release 1.2
and the changes that a metal-only ECO of this block is likely to need. Its
registers are 88% sdfxtp and 11% sdfrtp, and most fixes to enables and
selects need a two-input gate, an AND-OR term, a multiplexer or an inverter.

.. list-table::
   :header-rows: 1

   * - cell
     - area (um2)
     - use in an ECO
   * - dfxtp_1, dfrtp_1
     - 20.02, 25.02
     - a register added outside the chains, without or with the core reset
   * - sdfxtp_1
     - 26.28
     - a register that must join a scan chain
   * - sdlclkp_1, clkbuf_4
     - 18.77, 7.51
     - a clock gate with a test enable, as the design's gates have, and a
       clock buffer
   * - buf_8, buf_2
     - 15.01, 5.00
     - a load moved onto a new branch, such as a test enable tree, and a
       local repeater
   * - mux2_1, xor2_1
     - 11.26, 8.76
     - a select, a compare or a parity term
   * - a21oi_1, o21ai_1, nand2_1, nor2_1, inv_1
     - 5.00, 5.00, 3.75, 3.75, 3.75
     - enable and polarity terms
   * - conb_1
     - 3.75
     - the tie for every input of the cluster

A cluster takes 162.6 um2. Every standard cell should have a cluster within
110 um, so that an ECO's new wires stay a small share of a net's load. The
band's rows, those wider than twice that reach, span 1,982 by 495 um. A grid
of 3 rows of 14 clusters over it gives cells of 141.6 by 165 um, whose
half-diagonal (108.7 um) is the farthest a band cell can be from a cluster's
target. Each of the four channels beside the macros is about 408 um long, and
its clusters sit evenly along its middle, spaced so that the channel's far
corners stay within reach too. The two west channels, 20 um wide, and the two
east channels, 76 um wide, take two clusters each. One more
cluster sits 20 um inside the core above core_clk's pin, beside the trunk's
head, for a fix to the clock root.

The 51 clusters take 8,295 um2, which is 1.66% of the netlist's standard-cell
area at placement. The farthest cell lies 109.5 um from its nearest cluster's
centre (``make spares``, run 56). The clusters sit on top of the 45% that
the floorplan sizes the core for, and flow/spares.tcl stops the flow if they
take more than 2.2% of the standard-cell area at placement. The count follows
the channels' shape, and 51 to 56 clusters have been seen.

flow/spares.tcl places the clusters before global placement, by querying the
rows, the fixed cells and the capture fences, and fixes them there. Every
input, clock, reset and scan pins included, is tied to the cluster's conb_1
low output, and every output is left open. The conb_1 stands one site clear of
its neighbours, because conb_1 beside some cells breaks npc.2. The spares are
kept out of repair and resizing by dont_touch, except the flops, which the
tree builder refuses to see kept. Their tied clock pins keep them out of the
clock tree, their open outputs keep them out of repair, and the chains are
stitched before the spares exist. ``make spares`` lists every spare by
cluster, cell, place and state (free, or used by an ECO with its nets), checks
that every free spare has its inputs tied and its outputs open, and measures
the distance from each standard cell to its nearest cluster.

Release 2.3 uses no spare. Releases 1.4 and 1.5 were metal-only ECOs that
took 21 of them, for the upper gates' test enables and for the gate reset.
Every later release has both in its RTL and is laid out afresh, so every
cluster is free and no cell drives nothing.

Slew after rerouting
~~~~~~~~~~~~~~~~~~~~

Slew and load are repaired at placement, after the clock tree and on the
first global routes, each time with a fifth of every limit kept in hand
(``SLEW_MARGIN = 20``), since sign-off extracts about a tenth more wire load
than the flow's estimate. The steps that follow in global routing, which are
timing and hold repair, the clock pads and antenna repair, make the router
reroute nets around congested gcells. A net with setup slack to spare can then
come out two or three times as long as when its slew was repaired. Run 39
failed slew on such a net: an inv_2 drove a load 272 um below it, the net was
304 um long when its slew was repaired, and after the reroute that followed
timing repair it was routed 653 um and reached 1.105 ns at ss against the
1.0 ns limit. Releases 1.3 to 1.5 kept three tenths in hand instead, which cost
their setup margin (run 40: +0.606 ns against run 39's +1.359 ns).

The flow therefore repairs slew and load once more after the last change to
the global routes (``flow/grt_post.tcl``), in two passes that each reroute the
nets that the repair touches and repair antennas on them, and
``flow/drt_post.tcl`` repairs slew and load on the extracted detailed routes.
``make detours`` counts the routed nets whose wire is more than twice their
pins' half perimeter. Release 1.5 (run 42) had 94 such signal nets, the
longest routed 1,950 um between pins 649 um apart. Release 2.0 (run 46) had
102, the longest net9032 at 1,876 um for pins 110 um apart.

Such detours are made by the incremental reroutes that follow each repair in
global routing. An incremental reroute keeps the route of every net that the
repair did not touch, so a repaired net finds the gcells that the others
already fill up to the derated capacity. The mouth of channel C, at the lower
left corner of u_tab_rx, is full in this way on met2 and met3, although the
detailed router still has tracks there. A repaired net through the mouth is
therefore led round u_tab_rx along the die's east and north edges, where the
core margin holds no cells, and the next slew repair cuts the detour into
buffered nets that keep its route. Antenna repair also keeps the nets that it
fixes on met1 to met3. On release 2.0 an antenna repeater made net9032 in this
way, and a lower met2 derate (0.3 in place of 0.45) removed it on that
placement only. On the 2.1 layout, at the same derate, the slew buffers placed
after the first pass's antenna repair kept two such routes, net12622 and
net12619.

The flow therefore routes every net again, with the router's congestion
rounds, before the second pass and after its antenna repair. The repaired
nets then share the mouth with the others, and no net goes round a macro. The
detailed router repairs the few antennas that the last route leaves (one on
the 2.1 layout). met3 is derated by 0.3 as well, against 0.45 on met1,
because horizontal nets in the band's middle were led up or down to its
edges.

.. list-table:: Routed signal nets on the 2.1 layout
   :header-rows: 1

   * - figure
     - incremental reroutes, met3 at 0.35
     - every net routed again, met3 at 0.3
   * - nets over twice their box
     - 110
     - 100
   * - longest route
     - net12622, 1,794.3 um for a 124.3 um box (2 pins)
     - net2153, 857.1 um for 412.8 um (8 pins)
   * - next longest
     - net12619, 1,785.6 um for 197.5 um (2 pins)
     - net2158, 849.7 um for 419.5 um (8 pins)
   * - worst 2-pin net over 500 um
     - 14.4 times its box
     - 2.6 times (_15437_, 711.9 um for 269.4 um)

The count of nets over twice their box is not a stable figure. With every
net routed again it came to 100, 103, 108 and 110 for met3 derates of 0.3,
0.25, 0.35 and 0.2, and to 113 with met1 at 0.35. Most of these nets have ten
pins or more, and their trees are longer than twice their box whatever the
router does. No net went round a macro at any of these derates, and no 2-pin
net over 500 um was more than 2.8 times its box. The routes are clean, and
sign-off gives +1.095 ns of setup (func, ss) and +0.086 ns of hold on the
layout with met3 at 0.3.

Power grid
~~~~~~~~~~

The grid has met1 rails along the rows, met4 straps running north to south
(1.6 um wide, 27.14 um pitch) and met5 straps running west to east (1.6 um
wide, 27.2 um pitch for each net, with VDD and VSS alternating 13.6 um apart).
The met5 straps pass over the macros and join their met4 supply stripes.
Signals are routed on met5 as well, so a chip top can reach the grid only at
the die edges. Every met5 strap is therefore extended across the margin to the
west and east die edges, and the supply pins are its two ends there, squares of
1.6 by 1.6 um. The west and east signal pins are on met3 and never meet them.

The specification allows a static drop of 3% of the supply on each rail. That
figure counts from the chip's supply pads to the cells, so the drop in the top's
grid and the drop in the block's grid add. The top carries the current of the
whole chip, the modem's included, from its pads to the block's edges, so it
takes the larger part, 2.0% (36 mV at 1.8 V). The block's share is
1.0% (18 mV), and sign-off holds the block to it.

One strap shows what the share must cover. A strap is 1,987.5 um of 1.6 um met5,
which is 1,242 squares at 0.0285 ohm per square, or 35.4 ohm. At tt the block
draws about 62 mW with the specification's 5 mW for each SRAM, which is
34.5 mA on each rail and 0.73 mA on each strap. Spread evenly along a strap
fed at both ends, that current drops I R / 8 = 3.2 mV (0.18%) at the middle.
Fed at one end only, it drops I R / 2 = 13.0 mV (0.72%). By this estimate the
share holds even where the top can feed only one edge, and it leaves room for the
SRAM power, which rests on a typical-only view.

RTL freeze
----------

The RTL was frozen at commit 61c2587. From there on a change to the RTL needs a
reason from a report, a review or a failing test, and the sign-off run that
follows it. The changes since then answer the review of the later changes
(rows LR1 to LR4 of the design review), each commit naming its row, and run 21
of the runs table is the sign-off that follows them.
