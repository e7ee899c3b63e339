Thirty-two taps
===============

NUM_TAPS is now 32, the accepted value nearest the planned 36,000 placed cells, since the 48-tap
design placed at 44,883. The same flow, with no change of settings, took the smaller bank from
synthesis to GDS. The core shrank with the netlist, because it is sized from it::

  Floorplan: standard cells 420886 um2 at scan size, macros with halos 1590241 um2
  Floorplan: die 0.00 0.00 1998.06 1336.92, core 15.18 24.48 1983.06 1321.92
  [INFO CTS-0901]  Latency 2239.7 - 2275.8 ps, skew 36.1 ps, largest slew at a register 160.8 ps
  figures: setup_slack_ns=1.0175 hold_slack_ns=0.13584 cell_area_um2=4.6522e+05

Synthesis of the units with their hierarchy kept, at 32 taps, against the first estimate of the
architecture, whose bank figure is scaled to 32 taps:

======================  ===========  ==========
Unit                    Cells        Estimate
======================  ===========  ==========
corr_bank               8,919        11,300
kalman                  9,117        6,500
discriminator           5,394        4,500
front_end               3,682        3,500
regfile                 3,577        2,000
hist_ctrl               2,428        600
elastic_buffer (two)    1,205        1,200
epoch_timer             771          600
ahb_slave, ahb_bridge   391          500
adc_capture (two)       42           120
top                     22
total                   35,548       about 31,000
======================  ===========  ==========

Placement adds about 5,200 cells to the flat netlist of 35,744: the scan enable's buffer tree
(about 700), port buffers, and the buffers of timing-driven placement on the long nets from the
SRAMs at the die's corners and from the tap group registers.

=============================  ==============  ==============
Figure                         48 taps         32 taps
=============================  ==============  ==============
Synthesized cells              39,899          35,744
Placed cells                   44,883          40,961
Final cells (no taps or fill)  45,752          41,634
Outline (um)                   2,051 x 1,364   1,998 x 1,337
Setup slack, ss                +1.055 ns       +1.018 ns
Hold slack, ff                 +0.099 ns       +0.136 ns
core_clk latency and skew      2.61 ns, 52 ps  2.24 ns, 36 ps
Global route over capacity     3,086 tracks    2,125 tracks
Router violations, DRC         0, pass         0, pass
=============================  ==============  ==============

Sign-off on the 32-tap design passed slack, clocks, electrical, routing, antenna, grid, placement,
macros, crossings, equiv, DRC and LVS. It failed rtl, because the design description lists 20 of
the 26 RTL files, structure, because rx_ovr and lb_ovr are captured but read by nothing, and power
and ir, because the testbench does not build. The placed count stays above 36,000 at the smallest
accepted bank, so the rest has to come out of the units that exceed their estimates.
