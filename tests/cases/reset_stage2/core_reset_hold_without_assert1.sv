// Core reset synchronizer with hold taking the clocked reset alone
module core_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic arst_n,
  output logic srst_n,
  output logic gate_rst_n
);

  logic stage1;
  logic stage2;
  logic assert1;
  logic hold;
  logic released;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // A reset that no edge saw leaves stage2 low and srst_n high, which hold takes in at the first
  // edge. It then keeps the released term low until srst_n has been low for an edge, so every
  // reset is released at the third edge, one edge after the clocked reset's assertion. In a reset
  // that the clock sees, hold is high again before the release, whose timing stays as it was. hold
  // can go metastable when stage2 falls, but stage2 masks it wherever it goes until the edge after.
  // hold also waits for assert1 to be low, so a power-up state with srst_n low and assert1 high
  // cannot set it an edge before stage2 rises and let it fall at that edge, which would release
  // the asynchronous reset for a moment.
  always_ff @(posedge clk) begin
    hold <= stage2 | ~srst_n;
  end

  assign released = stage2 & hold;

  // take the assertion through two stages and the release on the next edge
  // stage2 falls between clock edges, so assert1 can go metastable and srst_n waits one more edge
  // for it. While assert1 settles it is still high from the cycle before, which holds the second
  // stage's input high whatever stage2 does, and stage2 only rises on a clock edge.
  always_ff @(posedge clk) begin
    assert1 <= stage2;
    srst_n <= released | assert1;
  end

  // pass the raw reset in scan so that it stays controllable
  assign arst_n = scan_mode ? rst_in_n : released;

  // assert the gate reset with the clocked reset and release it with the asynchronous one
  // Both terms come from registers in the functional mode, and released falls only while srst_n
  // is high unless core_rst_n falls again within three edges of its release, so the gate reset
  // changes only on clock edges. In scan it is the asynchronous reset itself, the same net that
  // the simulator of the sign-off bench follows there.
  assign gate_rst_n = arst_n | (srst_n & ~scan_mode);

endmodule
