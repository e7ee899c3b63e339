Capture fences within 50 um of the pins
=======================================

With the fence measured from the pins, each capture fence was 34.8 um deep (the 15 um margin
holds no rows) and as tall as the lane group plus 50 um above and below it. At a lane pitch of
2.72 um that is 34.8 by 160 um. The fenced cells of one port (21 capture flops, the eight buffer
entries and the write pointer, all at scan size) take 5,074 um2, so detailed placement failed::

  [INFO GPL-0019] Utilization:                    64.372 %   (region rx_capture, old fence)
  [ERROR DPL-0036] Detailed placement failed.

The lanes are now 5.44 um apart (eight met3 tracks), so each group spans 120 um and each fence
34.8 by 220 um, which the fenced cells fill to 66%. The groups moved to 0.26 and 0.74 of the
logic band's height so that the two fences do not meet. The longer pin spread adds about 60 um of
wire to the outermost lanes, which the per-lane spread target has to absorb.

==========================  ==============  =================
Figure                      2.72 um pitch   5.44 um pitch
==========================  ==============  =================
Fence area                  5,575 um2       7,660 um2
Detailed placement          failed          legal
Fence reach                 50.0 um         50.0 um
core_clk WNS at placement                   +0.691 ns
==========================  ==============  =================

The per-lane spread of capture clock arrival against pin-to-D delay was not measured, since the
clock trees of rx_fclk and lb_fclk exist only from the clock tree stage on.
