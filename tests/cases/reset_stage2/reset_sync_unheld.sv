// Reset synchronizer with an unheld second stage
// Bad input of the second-stage proof. stage2 has no clear here, so a reset pulse between two
// edges clears stage1 alone and stage2 falls at the next edge with the reset already released.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // assert the first stage at once
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // follow it on the next edge
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
