Hainan-TWTT interface
=====================

This document specifies what is seen at the ports and registers of ``twtt``,
fully enough to verify the block from it. Behaviour behind the registers is
specified in the plan (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - rx_fclk
     - in
     - 1
     - (clock)
     - west
     - receive ADC forwarded clock, 81.84 MHz
   * - rx_rst_n
     - in
     - 1
     - asynchronous
     - west
     - receive port reset, active low
   * - rx_i, rx_q
     - in
     - 10 each
     - rx_fclk
     - west
     - receive samples, two's complement
   * - rx_ovr
     - in
     - 1
     - rx_fclk
     - west
     - receive over-range flag
   * - lb_fclk
     - in
     - 1
     - (clock)
     - west
     - loopback ADC forwarded clock, stopped outside calibration
   * - lb_rst_n
     - in
     - 1
     - asynchronous
     - west
     - loopback port reset, active low
   * - lb_i, lb_q
     - in
     - 10 each
     - lb_fclk
     - west
     - loopback samples, two's complement
   * - lb_ovr
     - in
     - 1
     - lb_fclk
     - west
     - loopback over-range flag
   * - lb_adc_en
     - out
     - 1
     - core_clk
     - west
     - loopback ADC request, high around calibration epochs
   * - mod_epoch
     - out
     - 1
     - core_clk
     - east
     - high in cycle 0 of every epoch
   * - mod_chip
     - out
     - 1
     - core_clk
     - east
     - high in every fourth cycle, from cycle 0 of the epoch
   * - pps_in
     - in
     - 1
     - core_clk
     - east
     - pulse per second, time-tagged on its rising edge
   * - hclk
     - in
     - 1
     - (clock)
     - north
     - AHB clock, 27.3 to 50 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released synchronously
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hready, hwdata[31:0]
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - north
     - interrupt, active high, level
   * - core_clk
     - in
     - 1
     - (clock)
     - south
     - core clock, 81.84 MHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - scan_en, scan_mode
     - in
     - 1 each
     - static
     - south
     - 0 in functional mode, 1 in shift mode
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8 each
     - per chain
     - south
     - scan chains

ADC timing. At the pins, data changes 1.0 to 6.1 ns after the forwarded rising
edge and is captured at the next rising edge. The loopback ADC must start
lb_fclk and valid data no later than ``LB_LEAD`` - 32 core cycles after
lb_adc_en rises, and may stop it once lb_adc_en has fallen.

Core reset. lb_adc_en, mod_epoch and mod_chip fall as soon as core_rst_n is
asserted, whether or not core_clk runs, at most 6.5 ns after it at ss, and
every register reads its reset value from the first access that the slave
accepts after the release. The first epoch starts in the third core cycle
after core_rst_n rises. core_clk must run for the reset's minimum length (16
cycles). A reset that no core_clk edge sees, because core_clk is stopped
through it or the pulse falls between two edges, clears the block as if
core_rst_n had risen just before the second core_clk edge: every register reads
its reset value from the first edges after core_clk starts, and the first epoch
starts in the fourth cycle. core_rst_n must stay high for at least 3 core_clk
cycles between two resets. Inside the block, the registers behind the clock
gates' enables clear at a core_clk edge after core_rst_n falls rather than at
once.

Bus protocol
------------

The slave follows AHB-Lite with 32-bit data. It accepts NONSEQ and SEQ
transfers. The response is OKAY, or ERROR over two cycles as AHB-Lite
requires. A transfer with HSIZE other than 2 or haddr[1:0] not 0, and one whose
address phase ends while the slave sees the core in reset, is answered at once
with ERROR. Every other transfer goes through the bridge into the core domain
and has wait states (typically 7 to 12 hclk cycles). HRDATA is valid in the
last cycle of an OKAY read. It reads 0 from the first hclk edge at which
hresetn is low until an answer reaches it. The late answer of a transfer that
hresetn withdrew, or that a core reset ended with ERROR, can reach HRDATA
after that transfer has ended, in a later transfer's wait states or with the
bus idle.

.. list-table:: Transfer outcomes
   :header-rows: 1

   * - transfer
     - response
     - effect
   * - word (HSIZE 2), aligned, to a register or an allowed window
     - OKAY
     - performed
   * - HSIZE other than 2, or haddr[1:0] not 0
     - ERROR
     - none
   * - address outside the map below
     - ERROR
     - none
   * - write to a history window
     - ERROR
     - none
   * - write to a read-only register
     - OKAY
     - none
   * - any transfer whose address phase ends after core_rst_n falls and
       before the core is out of reset, as seen in the hclk domain
     - ERROR
     - none
   * - a transfer in progress when core_rst_n falls
     - ERROR, or OKAY if the core had already answered it
     - a write may or may not have been performed (it has been under OKAY)
   * - a transfer in the first cycle after hresetn is released
     - as above
     - performed

The slave sees the core in reset from two sources. A reset synchronizer in
the hclk domain is cleared by the core's asynchronous reset, which falls as
core_rst_n falls, whether or not core_clk runs, and is released with the core's
reset. The synchronizer is released at the second hclk edge after that, so the
slave refuses transfers from the moment core_rst_n falls until the core has
been reset, also when core_clk is stopped. The core's clocked reset, released
3 core cycles after core_rst_n rises (4 after core_clk starts, after a reset
that no core_clk edge sees), reaches hclk through a two-stage synchronizer and
keeps the slave refusing until the core is out of reset. No request reaches
the core from a transfer whose address phase ends after core_rst_n falls. A
transfer in progress sends no request after the first hclk edge that follows
the fall. A transfer whose address phase ends at the fourth rising edge of
hclk after the clocked reset's release, or later, is accepted. One that ends
at the second edge or earlier is answered with ERROR, and one that ends at the
third edge can get either response.

Register map
------------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes. RW
registers read back what was written, except where noted.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5457_0100
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0A00
     - [0] RX_EN, [1] CAL_EN, [7:4] BLOCK_LEN (N - 1), [11:8] REQUANT_SHIFT (a value below 4 is stored as 4)
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] RX_RUNNING, [1] LB_RUNNING, [2] DISC_BUSY, [3] KF_BUSY, [4] EPOCH_CAL (current epoch is a calibration epoch)
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] SOLUTION, [1] RX_MEAS, [2] LB_MEAS, [3] PARTNER_REJECT, [4] EPOCH_INVALID, [5] PPS
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0], one bit for each IRQ_STATUS bit
   * - 0x014
     - CAL_PERIOD
     - RW
     - 0
     - [15:0] epochs between calibration epochs; 0 runs none
   * - 0x018
     - LB_LEAD
     - RW
     - 256
     - [15:0] lead of lb_adc_en in core cycles, used clamped to 64 to 8,183
   * - 0x01C
     - EPOCH_COUNT
     - RO
     - 0
     - epochs since core reset
   * - 0x020
     - PPS_EPOCH
     - RO
     - 0
     - epoch count at the last PPS edge
   * - 0x024
     - PPS_CYCLE
     - RO
     - 0
     - [12:0] epoch cycle at the last PPS edge
   * - 0x028
     - TEMP
     - RW
     - 0
     - [15:0] temperature index, 8 fraction bits
   * - 0x040
     - RX_CARR_FREQ
     - RW
     - 0
     - carrier frequency, phase turns x 2^32 a sample
   * - 0x044
     - RX_CODE_RATE
     - RW
     - 0x4000_0000
     - code rate, chips x 2^32 a sample
   * - 0x048
     - RX_CODE_SEL
     - RW
     - 0x001
     - [10:0] G2 start state
   * - 0x04C
     - RX_CODE_SLEW
     - RW
     - 0
     - [12:0] replica delay in samples; a write of 1 to 8,183 starts a slew at the next epoch start at which the replica runs
   * - 0x050 to 0x05C
     - LB_CARR_FREQ, LB_CODE_RATE, LB_CODE_SEL, LB_CODE_SLEW
     - RW
     - as rx
     - as rx, for the loopback channel
   * - 0x060
     - RX_CARR_PHASE
     - RW
     - 0
     - carrier phase loaded at every epoch start
   * - 0x064
     - LB_CARR_PHASE
     - RW
     - 0
     - as rx
   * - 0x080
     - RX_RAW
     - RO
     - 0
     - [20:0] raw delay of the last partner measurement, samples with 8 fraction bits
   * - 0x084
     - RX_MEAS
     - RO
     - 0
     - corrected partner delay, signed, samples with 8 fraction bits
   * - 0x088
     - RX_PEAK
     - RO
     - 0
     - [5:0] KMAX, [16:8] DELTA (two's complement, 1/256 sample), [24] EDGE
   * - 0x08C
     - RX_POWER
     - RO
     - 0
     - bits 35 to 4 of P[kmax]
   * - 0x090 to 0x09C
     - LB_RAW, LB_MEAS, LB_PEAK, LB_POWER
     - RO
     - 0
     - as rx, for the last loopback measurement
   * - 0x0A0
     - RX_REP
     - RO
     - 0
     - [20:0] replica phase of the newest partner epoch
   * - 0x0A4
     - LB_REP
     - RO
     - 0
     - [20:0] replica phase of the newest loopback epoch
   * - 0x0A8
     - RX_MEAS_EPOCH
     - RO
     - 0
     - [15:0] epoch number of the newest epoch of the last partner block
   * - 0x0AC
     - LB_MEAS_EPOCH
     - RO
     - 0
     - as rx
   * - 0x0B0
     - RX_NEWEST
     - RO
     - 0
     - [3:0] SLOT, [8:4] VALID_RUN (consecutive valid epochs of the channel up to the newest, 0 to 16, held at 16 and not restarted when a block forms), [31:16] EPOCH (low 16 bits of its epoch number)
   * - 0x0B4
     - LB_NEWEST
     - RO
     - 0
     - as rx
   * - 0x0C0
     - PARTNER_MEAS
     - RW
     - 0
     - partner's measurement of this terminal's code, signed, samples with 8 fraction bits
   * - 0x0C4
     - PARTNER_EPOCH
     - RW
     - 0
     - epoch number of that measurement, all 32 bits; a write submits the pair.
       The pair is used only if this epoch lies 0 to 2,047 epochs before the
       run's epoch, and then matches a stored tag by its low 12 bits
   * - 0x0E0
     - KF_CTRL
     - RW
     - 0
     - [0] KF_EN (measurement updates on), [1] LOAD (reads 1 until the next filter run has loaded the initial state)
   * - 0x0E4 to 0x0EC
     - KF_Q_OFFSET, KF_Q_RANGE, KF_Q_HW
     - RW
     - 0
     - process noise of one epoch, in the covariance format, 0 or more; a filter run adds it once for every epoch since the previous run (or since the run that applied a LOAD)
   * - 0x0F0 to 0x0F8
     - KF_R_RX, KF_R_LB, KF_R_PARTNER
     - RW
     - 0x0001_0000
     - measurement noise, in the covariance format, 0 or more
   * - 0x0FC
     - KF_P0
     - RW
     - 0x0100_0000
     - initial variance of each state on LOAD, 0 or more; a negative KF_P0, KF_Q_* or KF_R_* is not clamped and can make a variance negative
   * - 0x100 + 4s
     - RX_SLOT[s], s = 0 to 15
     - RO
     - 0
     - [2:0] OCC, [3] VALID of the partner history's slot s
   * - 0x140 + 4s
     - LB_SLOT[s]
     - RO
     - 0
     - as rx, loopback history
   * - 0x200 to 0x208
     - KF_X_OFFSET, KF_X_RANGE, KF_X_HW
     - RW
     - 0
     - write: initial state for LOAD; read: the filter's state, signed, samples with 8 fraction bits
   * - 0x20C to 0x220
     - KF_P_OO, KF_P_RR, KF_P_HH, KF_P_OR, KF_P_OH, KF_P_RH
     - RO
     - 0
     - covariance, in the covariance format, rounded down from the filter's 8 further fraction bits
   * - 0x224
     - KF_EPOCH
     - RO
     - 0
     - EPOCH_COUNT - 1 at the start of the last filter run: the epoch whose end started it
   * - 0x228
     - KF_REJECTS
     - RO
     - 0
     - [15:0] partner values rejected since reset, because no stored
       prediction matched or ``PARTNER_EPOCH`` lay 2,048 or more epochs
       before the run's epoch or after it; holds at 65,535

Interrupts. A status bit is set by its event and cleared by writing 1 to it.
An event in the same cycle as the clearing write leaves the bit set. irq is
high while any enabled status bit is set, and follows IRQ_STATUS through a
two-stage synchronizer into hclk. The events are:

- SOLUTION: the filter finished its run after the end of a ranging epoch (an
  epoch in which ranging was on) or of the first epoch after core reset. Idle
  epochs raise none.
- RX_MEAS, LB_MEAS: the discriminator produced a measurement on that channel.
- PARTNER_REJECT: a partner value found no stored prediction.
- EPOCH_INVALID: an epoch was recorded invalid, and its channel's enable was
  set when its dump ended.
- PPS: a rising edge on pps_in.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - range
     - memory
     - access
     - word address
   * - 0x1000 to 0x1FFF
     - partner history
     - read only
     - haddr[11:2] = {slot[3:0], tap[5:0]}
   * - 0x2000 to 0x2FFF
     - loopback history
     - read only
     - as above
   * - 0x3000 to 0x33FF
     - transmit delay table
     - read and write
     - haddr[9:2] = temperature index
   * - 0x3400 to 0x37FF
     - receive delay table
     - read and write
     - as above

A history word is {I[15:0], Q[15:0]} of one tap in one epoch. A table entry is
a signed delay in samples with 8 fraction bits. Tap slots at and above
NUM_TAPS read as whatever was last written there, which is nothing after
power-up, so their contents are undefined. The memories are not cleared by any
reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - window read of a history while its dump runs
     - The read waits until the dump ends and returns the new contents.
   * - table write and a discriminator read of the same entry
     - Served one a cycle, the window access first. The discriminator reads
       the old or the new entry, never a mix; which one is free.
   * - IRQ_STATUS clear and a new event on that bit in one cycle
     - The bit stays set.
   * - PARTNER_EPOCH write during a filter run
     - The pair is used at the next run. A second write before that run
       replaces the first.
   * - KF_X_* write during a filter run
     - Only the initial-state registers change; the state changes on LOAD.
   * - configuration writes and an epoch start
     - Carrier, code and requantizer settings are taken at every epoch start,
       as they stand in that cycle. A write completed in an epoch's cycle 0
       takes effect at the next epoch start, except that a replica at phase 0
       loads a new ``CODE_SEL`` one epoch start later (the plan, Code replica).
   * - CODE_SLEW write while a slew runs
     - The running slew completes; the new one starts at the next epoch start.
       The register file's strobe reaches the front end one cycle after the
       write completes, and a strobe in an epoch's cycle 0 starts the slew in
       that same epoch.
   * - CAL_PERIOD or CAL_EN write
     - Takes effect for epochs decided after it, at the start of the
       following epoch.
   * - CAL_EN cleared, with RX_EN clear, in the epoch before a scheduled
       calibration epoch
     - The calibration epoch still runs, with lb_adc_en and the loopback
       buffer. If the write completes before lb_adc_en rises, the replicas are
       held from the write until lb_adc_en rises and start from phase 0 at the
       calibration epoch's start, so the move flag records that epoch invalid
       and no measurement comes from it. A later write leaves ranging on and
       the replicas running.
   * - CTRL write that turns ranging off, then one that turns it on
     - The replicas return to phase 0 at the first epoch start with ranging
       on. Slews that have run are lost. A slew that has not started when
       ranging goes off, or that is written while ranging is off, runs from
       that epoch start. The move flags make the epoch in which
       ranging comes back on invalid, and the next epoch of each channel after
       it, so every block count restarts.
   * - register strobe or window access in an idle epoch
     - Performed. The ranging gate opens for it, but no dump, record,
       discriminator or filter run follows, and it raises no interrupt.
