// Reset synchronizer second stages fall only through their clears
`timescale 1ns / 1ps

module stage2_fall_tb;

  int falls [5];
  int failures = 0;
  string names [5] = '{"u_core_rst", "u_bridge.u_arst_sync", "u_rx_buf.u_wr_rst", "u_lb_buf.u_wr_rst", "u_bridge.u_ready_sync"};

  reset_bus_tb bench ();

  // Record each fall and fail on one with the clear input high, which the clock made.
  task automatic check_fall(input int index, input logic clear_n);
    falls[index]++;
    if (clear_n !== 1'b0) begin
      failures++;
      if (failures <= 10) begin
        $display("stage2_fall: FAIL: %s second stage fell at %0.3f ns with its clear input high", names[index], $realtime);
      end
    end
  endtask

  always @(negedge bench.dut.u_core_rst.stage2) check_fall(0, bench.dut.u_core_rst.rst_in_n);
  always @(negedge bench.dut.u_bridge.u_arst_sync.stage2) check_fall(1, bench.dut.u_bridge.u_arst_sync.rst_in_n);
  always @(negedge bench.dut.u_rx_buf.u_wr_rst.stage2) check_fall(2, bench.dut.u_rx_buf.u_wr_rst.rst_in_n);
  always @(negedge bench.dut.u_lb_buf.u_wr_rst.stage2) check_fall(3, bench.dut.u_lb_buf.u_wr_rst.rst_in_n);

  // The bad case watches the clocked reset's synchronizer in hclk, whose output falls at its own
  // clock edge, so the check must fail on it.
`ifdef STAGE2_FALL_BAD_CASE
  always @(negedge bench.dut.u_bridge.u_ready_sync.q) check_fall(4, bench.dut.u_bridge.u_ready_sync.rst_n);
`endif

  // report every watched stage, and fail on a stage that never fell
  final begin
    for (int index = 0; index < 4; index++) begin
      $display("stage2_fall: %s second stage fell %0d times", names[index], falls[index]);
      if (falls[index] == 0) begin
        failures++;
        $display("stage2_fall: FAIL: %s second stage never fell, so the run did not test it", names[index]);
      end
    end
`ifdef STAGE2_FALL_BAD_CASE
    $display("stage2_fall: %s output fell %0d times", names[4], falls[4]);
`endif
    if (failures == 0) begin
      $display("STAGE2 FALL PASS");
    end else begin
      $display("STAGE2 FALL FAIL: %0d failures", failures);
      $error("stage2_fall failed");
    end
  end

endmodule
