// Core reset synchronizer from power-up
`timescale 1ns / 1ps

module power_up_release_tb;

  localparam real PERIOD = 12.218;

  logic clk = 0;
  logic rst_in_n = 0;
  logic arst_n;
  logic srst_n;
  logic gate_rst_n;
  bit clock_on = 0;
  int failures = 0;
  int trials = 0;
  int opposite = 0;
  string label;
  logic start_hold;
  logic start_assert1;
  logic start_srst;

  core_reset dut (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .scan_mode  (1'b0),
    .arst_n     (arst_n),
    .srst_n     (srst_n),
    .gate_rst_n (gate_rst_n)
  );

  always #(PERIOD / 2) if (clock_on) clk = ~clk;

  // Flag an edge at which stage2 rises while hold falls. released is the AND of the two, so
  // it can pulse high for the difference of their clock-to-output delays.
  always @(posedge clk) begin
    automatic logic stage2_before = dut.stage2;
    automatic logic hold_before = dut.hold;
    #0.1;
    if (!stage2_before && dut.stage2 && hold_before && !dut.hold) begin
      opposite++;
      failures++;
      $display("power_up_release: FAIL: %s: stage2 rises and hold falls at the edge at %0.3f ns", label, $realtime - 0.1);
    end
  end

  // Start from given values of the registers without reset, with core_rst_n low and the clock
  // stopped, release the reset before the clock starts, and run eight edges.
  task automatic trial(input logic hold, input logic assert1, input logic srst, input bit seen);
    label = $sformatf("hold=%0b assert1=%0b srst_n=%0b, %s", hold, assert1, srst, seen ? "clock running through the reset" : "no edge in the reset");
    trials++;
    clock_on = 0;
    clk = 0;
    rst_in_n = 0;
    #1;
    start_hold = hold;
    start_assert1 = assert1;
    start_srst = srst;
    force dut.hold = start_hold;
    force dut.assert1 = start_assert1;
    force dut.srst_n = start_srst;
    #1;
    release dut.hold;
    release dut.assert1;
    release dut.srst_n;
    #1;
    if (seen) begin
      clock_on = 1;
      repeat (4) @(posedge clk);
      #1;
    end
    rst_in_n = 1;
    #3;
    clock_on = 1;
    repeat (8) @(posedge clk);
    #1;
    clock_on = 0;
    if (arst_n !== 1'b1 || srst_n !== 1'b1) begin
      failures++;
      $display("power_up_release: FAIL: %s: resets not released after eight edges (arst_n %b, srst_n %b)", label, arst_n, srst_n);
    end
    $display("power_up_release: trial %0d, %s, %0d failures so far", trials, label, failures);
  endtask

  initial begin
    for (int state = 0; state < 8; state++) begin
      trial(state[2], state[1], state[0], 0);
    end
    for (int state = 0; state < 8; state++) begin
      trial(state[2], state[1], state[0], 1);
    end
    if (failures == 0) begin
      $display("POWER UP RELEASE PASS: %0d trials", trials);
    end else begin
      $display("POWER UP RELEASE FAIL: %0d of %0d trials, %0d edges with stage2 rising as hold falls", failures, trials, opposite);
      $error("power_up_release failed");
    end
    $finish;
  end

endmodule
