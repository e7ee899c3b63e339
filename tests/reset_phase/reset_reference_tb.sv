// Register values after core reset, RTL
`timescale 1ns / 1ps

module reset_reference_tb;

  // clocks as in the gate-level run, with lb_fclk stopped
  logic core_clk = 0;
  logic rx_fclk = 0;
  logic lb_fclk = 0;
  logic hclk = 0;
  always #6.109 core_clk = ~core_clk;
  always #6.113 rx_fclk = ~rx_fclk;
  always #10.0 hclk = ~hclk;

  // Assert core reset alone. The other resets stay released, so that no register of their
  // domains takes a value here that core reset does not give it.
  logic core_rst_n = 0;

  wire lb_adc_en;
  wire mod_epoch;
  wire mod_chip;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;

  twtt dut (
    .rx_fclk(rx_fclk), .rx_rst_n(1'b1), .rx_i(10'd0), .rx_q(10'd0), .rx_ovr(1'b0),
    .lb_fclk(lb_fclk), .lb_rst_n(1'b1), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(1'b1), .hsel(1'b0), .haddr(16'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd2), .hready(1'b1), .hwdata(32'd0), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // Start from unknown state, hold core reset for its minimum length (16 core_clk cycles, more than
  // 4 hclk cycles), and print every register just before the release, as the gate-level run samples it.
  initial begin
    repeat (16) @(posedge core_clk);
    #4.0;
    $display("reset reference: %0d core_clk cycles of core reset from unknown state", 16);
`include "reset_reference_probes.svh"
    $display("RESET REFERENCE DONE");
    $finish;
  end

endmodule
