// Clock gate cell model
// The kit's own model is built from primitives that formal tools cannot
// read. This one keeps its function: the enable passes while CLK is low and
// is held while CLK is high.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_held;

  always_latch begin
    if (!CLK) begin
      enable_held = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_held;

endmodule
