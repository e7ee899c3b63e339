Nested clock gates
==================

Run 17 met the idle-power ratio only because full load had grown. Every register behind the ranging
gate had lost its inferred gate, loaded through an enable multiplexer and clocked on every ranging
cycle, so full load rose from 20.6 to 36.2 mW (tt) and the synthesized netlist by about 4,500
cells. The aim here was to give those registers their own gates again below the ranging gate,
within the 3.5 ns core_clk insertion and 0.6 ns skew, at the specification's corner.

Where the nested tree spent its time
------------------------------------

Run 12 had tried the nested structure once and measured 4.40 ns of insertion after routing. The
same structure was built again on the RTL of run 17 and read at the clock tree step (placement
parasitics, ss, 5% late derate), following the latest register back to the core_clk pin:

=================================  ======================  ======================
Level                              Ranging side            Free side
=================================  ======================  ======================
pin to the ranging gate            0.73 ns, 3 stages       (none)
ranging gate (sdlclkp_2)           0.33 ns                 (none)
to the leaf gates                  2.11 ns, 7 levels       2.91 ns, 9 levels
leaf gate                          0.45 ns (sdlclkp_4)     0.30 ns (sdlclkp_1)
leaf net                           0 (gate drives flops)   0.42 ns, 2 inverters
latest register                    3.63 ns                 3.63 ns
=================================  ======================  ======================

The tree builder balances every branch to the slowest, so both sides end at the same time. Three
causes stood out. The builder had put the ranging gate three stages below the root, behind a buf_2.
It had mixed in small and two-stage buffers (buf_1, buf_2, bufbuf_16), one stage of which took
0.66 ns. And a gate inferred for sixteen or more register bits often had them spread over up to
390 um of the band, so it needed one or two buffer levels of its own (a gate of the history
controller drove 15 registers through a clkbuf_16 and six clkbuf_8).

Three attempts
--------------

Each attempt was built from synthesis to the routed database on the RTL of commit 3e5f038 (all
review fixes in), so that the table compares clock structures only. Power is the project's
idle-power check on the routed netlist with the workload's activity.

1. Run 18, the ranging gate at the root. A clock tree hook places the gate beside the core_clk pin,
   sized to sdlclkp_4 and kept from resizing, so that the root buffer drives it directly. The tree
   uses only clock buffers and inverters of drive 8 and 16, with a clkbuf_16 root and a
   non-default rule on its levels. Insertion came out at 3.67 ns: the gate now cost one stage,
   but the groups of up to sixteen registers still needed their own buffer level.
2. Run 19, smaller gates. Synthesis put at most six register bits behind one gate (977 gates),
   and the tree aimed at 0.2 ns at the registers. An aim of 0.25 ns had taken out a level, but left
   0.169 ns of clock slew at tt, over sign-off's 0.150 ns, and 0.2 ns leaves 0.13 to 0.14 ns.
   Insertion stayed at 3.67 ns. Small groups still spread, and twice as many gates made the trunk
   deeper and full load 2.5 mW higher.
3. Run 20 and 21, gates kept with their registers. Global placement weights the net from each
   inferred gate to its registers by 16 and sets it back afterwards. That cut the median spread of
   a gate's registers from 37 to 22 um and the largest from 760 to 208 um, so a gate of eight bits
   (737 gates) drives its registers with no buffer of its own. Insertion came out at 3.18 ns.

==============================  ===========  ===========  ===========  ===========
Figure                          Run 17       Run 18       Run 19       Run 21
==============================  ===========  ===========  ===========  ===========
core_clk insertion, ss          3.01 ns      3.67 ns      3.67 ns      3.18 ns
core_clk skew, ss               0.24 ns      0.36 ns      0.45 ns      0.28 ns
Setup slack, ss                 +1.049 ns    +0.368 ns    +1.119 ns    +1.303 ns
Flops behind gates              94.2%        98.6%        98.2%        98.6%
Inferred and own gates          not counted  403          977          737
Full load, ss                   not measured 16.99 mW     18.96 mW     17.36 mW
Idle, ss                        not measured 2.19 mW      2.74 mW      2.16 mW
Idle over full load, ss         not measured 12.9%        14.5%        12.5%
Full load, tt                   35.76 mW     20.96 mW     23.45 mW     21.51 mW
Idle, tt                        4.03 mW      2.36 mW      3.05 mW      2.34 mW
Idle over full load, tt         11.3%        11.3%        13.0%        10.9%
Clock tree share, ss, load/idle not measured 43% / 71%    48% / 73%    44% / 70%
Clock tree share, tt, load/idle not measured 43% / 79%    47% / 80%    43% / 78%
Synthesized cells               34,394       31,224       31,801       31,499
Placed cells                    40,168       37,198       37,621       36,765
==============================  ===========  ===========  ===========  ===========

Setup slack of runs 18 and 19 is the flow's final report, and of runs 17 and 21 sign-off's. Placed
cells of runs 18 and 19 count the routed instances less fill, decap and tap cells, which gives
36,771 on run 21 against sign-off's 36,765. Run 17's power was measured at tt only, and the check
then ran lb_fclk's network at its full rate in windows that the clock was stopped in, about 1 mW
at tt. The check now reads such a clock as stopped, and judges the ratio at ss_100C_1v60 with tt
beside it.

Run 21 meets every target of the review: full load at tt within 10% of run 16's 20.6 mW (+4.4%),
idle at tt under run 17's 4.03 mW, idle over full load under 15% at ss, and placed cells within 4%
of run 16's 35,356. Part of the idle cut came from the RTL: the buffers' write sides now stop behind
their own gates while disabled, and the epoch timer's event registers were moved onto the
synchronous core reset, so synthesis gates them (178 and 83 flops that had clocked in every idle
cycle). The 32-entry prediction ring of the review's row LR4 was also cut from 2,080 to 1,088 flops.

What limits it
--------------

The tree builder's result moves with small changes of the netlist. On earlier RTL the same settings
gave 3.35, 3.57 and 3.69 ns, and one draw balanced the whole tree to 4.5 ns. Run 21 leaves 0.32 ns
to the limit. Run 20, the first whole sign-off of this structure, failed electrical on three pins at
1.13 ns, the ranging gate's SCE and enable nets, which the move to the block's edge had stretched
after placement repair. The clock tree step now repairs slew and load once more after the move
(19 buffers in 18 nets), which gave run 21.

Two tries that failed are kept out of the flow: a trunk built by hand to 32 taps, and trees built
separately for each gated net, left the branches up to 3.4 ns apart, because the builder balances
only what it builds as one tree. Letting the builder copy gates
(-clone_clock_gates) made 746 copies for 0.3 ns.
