Integration notes
=================

These notes are for the chip top that instantiates ``twtt``. The block is hard:
you receive its GDS, LEF, routed netlist, SPEF, a Liberty timing model for each
corner and an SDC for each mode, all built by ``make views``.

Clocks
------

Drive core_clk from the chip synthesizer at 81.84 MHz. It times the
transmitter through mod_epoch and mod_chip, so its jitter is the transmitter's.
rx_fclk and lb_fclk come straight from the ADCs' forwarded clock pins, on the
west edge beside their lanes. Keep their routes at the top short and matched to
their lanes, because the capture is hold-bound: the data changes 1.0 ns after
the forwarded edge. hclk is the fabric's 50 MHz clock.

In shift mode every clock runs at 20 MHz with scan_mode and scan_en high.

Resets
------

Each clock domain has its own active-low reset. core_rst_n, rx_rst_n and
lb_rst_n may be asserted asynchronously; hold each for at least its minimum
length from the plan's reset table. hresetn must be released synchronously to
hclk, as AHB-Lite requires.

Loopback ADC
------------

lb_adc_en requests the loopback ADC. Start lb_fclk and its data no later than
``LB_LEAD`` - 32 core cycles after lb_adc_en rises, and stop it, if you wish,
after lb_adc_en falls. A late start makes that calibration epoch invalid; it is
reported, never silently used.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - rx_i, rx_q, rx_ovr and the lb equivalents
     - data valid 1.0 to 6.1 ns after the forwarded edge, at the pins
   * - mod_epoch, mod_chip, lb_adc_en
     - 5.5 ns output delay against core_clk
   * - pps_in
     - 4.9 ns input delay against core_clk
   * - AHB inputs and outputs, irq
     - 9.0 ns against hclk
   * - core_rst_n, rx_rst_n, lb_rst_n
     - asynchronous, at most 12.0 ns to their synchronizers

Power
-----

The block's supplies are VPWR and VGND for the cells and vccd1 and vssd1 of the
macros, joined to one grid on met4 and met5. The static IR-drop limit of 3% per
rail is the block's own share. At the chip top the drops of the top grid and
the block grid add, so the top must keep its own drop to what is left of the
chip's budget.
