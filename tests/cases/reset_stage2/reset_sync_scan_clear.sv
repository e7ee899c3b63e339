// Reset synchronizer cleared in scan
// Bad input of the second-stage proof. The first stage takes ~scan_mode in place of 1, so with
// scan_mode high at an edge stage2 falls one edge later without its clear.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= ~scan_mode;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
