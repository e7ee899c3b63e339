// Clock gate
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  // latch-based gate from the kit, test enable on scan_mode
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gclk)
  );

endmodule
