// Core reset second stage check
module core_reset_check (
  input logic clk,
  input logic rst_in_n,
  input logic scan_mode
);

  logic arst_n;
  logic srst_n;
  logic gate_rst_n;

  core_reset dut (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .scan_mode  (scan_mode),
    .arst_n     (arst_n),
    .srst_n     (srst_n),
    .gate_rst_n (gate_rst_n)
  );

  // keep the last solver step
  // The sby script turns the registers on this clock into registers of the solver's own step.
  (* gclk *) wire solver_clock;
  logic stepped = 1'b0;
  logic reset_seen = 1'b0;
  logic clk_before;
  logic stage2_before;
  logic hold_before;

  always_ff @(posedge solver_clock) begin
    stepped <= 1'b1;
    reset_seen <= reset_seen | !rst_in_n;
    clk_before <= clk;
    stage2_before <= dut.stage2;
    hold_before <= dut.hold;
  end

  logic stage2_fell;
  logic hold_fell;
  logic clock_rose;

  assign stage2_fell = stepped && stage2_before && !dut.stage2;
  assign hold_fell = stepped && hold_before && !dut.hold;
  assign clock_rose = stepped && !clk_before && clk;

  // A register's state at power-up is free, so stage2 can fall at the first edge before any reset.
  // The checks therefore start once the clear has been asserted.
  always_comb begin
    if (reset_seen) begin
      assert (dut.stage1 || !dut.stage2);
      if (stage2_fell) begin
        assert (!rst_in_n);
      end
`ifndef FALL_ONLY
      if (dut.stage1 && !dut.stage2 && dut.hold) begin
        assert (!dut.srst_n && !dut.assert1);
      end
`endif
      if (hold_fell) begin
        assert (!dut.stage2);
      end
    end
  end

  // reach a release, a held edge, a clear and a reset that no edge saw
  always_comb begin
    cover (reset_seen && stage2_before && dut.stage2 && !dut.hold);
    cover (reset_seen && clock_rose && rst_in_n && stage2_before && dut.stage2);
    cover (reset_seen && stage2_fell);
    cover (reset_seen && stage2_fell && clock_rose);
  end

endmodule
