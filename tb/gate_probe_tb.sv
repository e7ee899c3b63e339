// Ranging gate probe
`timescale 1ns / 1ps

module gate_probe_tb;

  localparam int EPOCH = 8184;

  twtt_tb bench ();

  int open_cycles = 0;
  int watched = 0;
  int last_epoch = -1;

  // The sign-off testbench stays at the ports, so the gate's enable is read from out here. The
  // idle_gate run names the idle epochs to watch, and the plan gives 0 open cycles for each.
  always @(negedge bench.core_clk) begin
    if (bench.timing_known && bench.idle_watch.exists(bench.epoch)) begin
      if (bench.epoch != last_epoch) begin
        last_epoch = bench.epoch;
        open_cycles = 0;
      end
      if (bench.dut.u_ranging_gate.enable !== 1'b0) open_cycles++;

      // judge the epoch in its last cycle
      if (bench.ecycle == EPOCH - 1) begin
        watched++;
        $display("[%0t] gate probe: %0d open cycles in idle epoch %0d", $realtime, open_cycles, bench.epoch);
        assert (open_cycles == 0)
        else $error("ranging gate open in %0d cycles of idle epoch %0d, the plan gives 0", open_cycles, bench.epoch);
      end
    end
  end

  final begin
    if (watched == 0) $display("GATE PROBE FAIL: no idle epoch watched");
    else $display("GATE PROBE DONE: %0d idle epochs watched", watched);
  end

endmodule
