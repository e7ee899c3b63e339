// Register banks with and without a clock gate

module ungated_bank (clk, enable, d, q);
  input clk;
  input enable;
  input [11:0] d;
  output [11:0] q;
  wire gated;
  wire gated_buffered;

  // gate of the first bank
  sky130_fd_sc_hd__sdlclkp_4 gate_first (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__clkbuf_4 gate_first_buffer (.A(gated), .X(gated_buffered));

  // first bank, four flops behind the gate
  sky130_fd_sc_hd__dfxtp_1 first_0 (.CLK(gated_buffered), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 first_1 (.CLK(gated_buffered), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 first_2 (.CLK(gated_buffered), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 first_3 (.CLK(gated_buffered), .D(d[3]), .Q(q[3]));

  // second bank, eight flops on the free-running clock
  sky130_fd_sc_hd__dfxtp_1 second_0 (.CLK(clk), .D(d[4]), .Q(q[4]));
  sky130_fd_sc_hd__dfxtp_1 second_1 (.CLK(clk), .D(d[5]), .Q(q[5]));
  sky130_fd_sc_hd__dfxtp_1 second_2 (.CLK(clk), .D(d[6]), .Q(q[6]));
  sky130_fd_sc_hd__dfxtp_1 second_3 (.CLK(clk), .D(d[7]), .Q(q[7]));
  sky130_fd_sc_hd__dfxtp_1 second_4 (.CLK(clk), .D(d[8]), .Q(q[8]));
  sky130_fd_sc_hd__dfxtp_1 second_5 (.CLK(clk), .D(d[9]), .Q(q[9]));
  sky130_fd_sc_hd__dfxtp_1 second_6 (.CLK(clk), .D(d[10]), .Q(q[10]));
  sky130_fd_sc_hd__dfxtp_1 second_7 (.CLK(clk), .D(d[11]), .Q(q[11]));

endmodule

module gated_banks (clk, enable, d, q);
  input clk;
  input enable;
  input [11:0] d;
  output [11:0] q;
  wire gated;
  wire gated_buffered;
  wire gated_second;

  // gate of the first bank
  sky130_fd_sc_hd__sdlclkp_4 gate_first (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__clkbuf_4 gate_first_buffer (.A(gated), .X(gated_buffered));

  // gate of the second bank
  sky130_fd_sc_hd__sdlclkp_4 gate_second (.CLK(clk), .GATE(enable), .SCE(1'b0), .GCLK(gated_second));

  // first bank, four flops behind the gate
  sky130_fd_sc_hd__dfxtp_1 first_0 (.CLK(gated_buffered), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 first_1 (.CLK(gated_buffered), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 first_2 (.CLK(gated_buffered), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 first_3 (.CLK(gated_buffered), .D(d[3]), .Q(q[3]));

  // second bank, eight flops behind their own gate
  sky130_fd_sc_hd__dfxtp_1 second_0 (.CLK(gated_second), .D(d[4]), .Q(q[4]));
  sky130_fd_sc_hd__dfxtp_1 second_1 (.CLK(gated_second), .D(d[5]), .Q(q[5]));
  sky130_fd_sc_hd__dfxtp_1 second_2 (.CLK(gated_second), .D(d[6]), .Q(q[6]));
  sky130_fd_sc_hd__dfxtp_1 second_3 (.CLK(gated_second), .D(d[7]), .Q(q[7]));
  sky130_fd_sc_hd__dfxtp_1 second_4 (.CLK(gated_second), .D(d[8]), .Q(q[8]));
  sky130_fd_sc_hd__dfxtp_1 second_5 (.CLK(gated_second), .D(d[9]), .Q(q[9]));
  sky130_fd_sc_hd__dfxtp_1 second_6 (.CLK(gated_second), .D(d[10]), .Q(q[10]));
  sky130_fd_sc_hd__dfxtp_1 second_7 (.CLK(gated_second), .D(d[11]), .Q(q[11]));

endmodule
