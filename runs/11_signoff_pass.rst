Whole sign-off after the gate fixes
===================================

A whole sign-off run on the layout of run 15 failed two checks::

  FAIL  electrical   slew/func/ss_100C_1v60: 23 pins over; worst max_cap6495/A 1.128 ns (at most 1),
                     u_corr.g_group[0].u_group.u_gate_idle.u_cell/SCE 1.123 ns (at most 1)
  FAIL  gatesim      final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                     ERROR: ... EPOCH_COUNT 46 in epoch 0 in scan mode

Both came from scan_mode. The flow had moved the test enables of the 397 inferred gates onto it,
and it holds scan_mode at 0 by case analysis, so its repair left that net alone and 23 of its pins
stood over the slew limit. In scan capture (scan_mode 1, scan_en 0) those gates were open, so every
register behind them loaded on each clock where the RTL holds it by its enable. The testbench's
reset run, which ends with a core reset in scan mode, saw the epoch counter run on.

The inferred gates' test enables now go to scan_en, which opens them only while shifting, and
the flow leaves scan_mode free as it leaves scan_en; sign-off still holds both by case analysis.
The floorplan check then lost scan chain 6 at a bufbuf_16 that repair had put on scan_out[6], and
now follows that cell as a buffer.

This run, with ``--record``, ended::

  SIGNOFF PASS twtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: setup_slack_ns=1.27 hold_slack_ns=0.13031 placed_cells=35356 synth_cells=29874
           clock_latency_ns=2.874 clock_skew_ns=0.335 ir_drop_pct=0.036 drc_violations=0

==============================  ============  ============
Figure                          Run 15        This run
==============================  ============  ============
electrical                      23 pins over  pass
gatesim                         21 of 22      22 of 22
Setup slack, ss                 +0.374 ns     +1.270 ns
Hold slack, ff                  +0.126 ns     +0.130 ns
core_clk insertion (own), ss    2.99 ns       3.22 ns
core_clk skew (own), ss         0.25 ns       0.36 ns
Flops behind clock gates        92.0%         92.3%
Idle over full-load power       36.4%         36.9%
==============================  ============  ============

The project's own checks on this layout pass but for the idle-power ratio, which stays open:
lane spread 0.191 ns at worst (rx, ss, rising), the scan shift through all eight chains, the
four-state reset check and the floorplan check. The IR drop is fed over every met5 pin of the
block, so it is a lower bound for the block's own share.
