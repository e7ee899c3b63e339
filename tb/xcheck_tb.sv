// Known outputs after reset
`timescale 1ns / 1ps

module xcheck_tb;

  // clocks, each free-running from time zero
  logic core_clk = 0;
  logic rx_fclk = 0;
  logic lb_fclk = 0;
  logic hclk = 0;
  always #6.109 core_clk = ~core_clk;
  always #6.113 rx_fclk = ~rx_fclk;
  always #6.101 lb_fclk = ~lb_fclk;
  always #10.0 hclk = ~hclk;

  // resets, asserted from time zero
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic lb_rst_n = 0;
  logic hresetn = 0;

  wire lb_adc_en;
  wire mod_epoch;
  wire mod_chip;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;

  // Hold the bus idle and the ports quiet, so that only the resets decide the outputs.
  twtt dut (
    .rx_fclk(rx_fclk), .rx_rst_n(rx_rst_n), .rx_i(10'd0), .rx_q(10'd0), .rx_ovr(1'b0),
    .lb_fclk(lb_fclk), .lb_rst_n(lb_rst_n), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(16'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd2), .hready(1'b1), .hwdata(32'd0), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  int unknown = 0;
  int samples = 0;
  bit checking = 0;

  task automatic check_outputs(input string when);
    logic [13:0] outputs;
    outputs = {lb_adc_en, mod_epoch, mod_chip, hreadyout, hresp, irq, scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      if (unknown < 8) begin
        $display("[%0t] unknown output %s: lb_adc_en %b mod_epoch %b mod_chip %b hreadyout %b hresp %b irq %b scan_out %b",
                 $time, when, lb_adc_en, mod_epoch, mod_chip, hreadyout, hresp, irq, scan_out);
      end
      unknown++;
    end
  endtask

  // sample on both clocks' falling edges while checking
  always @(negedge core_clk) if (checking) check_outputs("at core_clk");
  always @(negedge hclk) if (checking) check_outputs("at hclk");

  initial begin
    $display("xcheck: all four resets asserted with every clock running");

    // Hold every reset for 20 core cycles, longer than each minimum (16 core cycles and 4 hclk cycles).
    repeat (20) @(posedge core_clk);

    // check once the resets have acted
    checking = 1;
    repeat (4) @(posedge core_clk);
    $display("xcheck: %0d samples during reset, %0d unknown", samples, unknown);

    // Release the three asynchronous resets off any edge and hresetn just after an hclk edge.
    #3.7;
    core_rst_n = 1;
    #1.3;
    rx_rst_n = 1;
    #2.9;
    lb_rst_n = 1;
    @(posedge hclk);
    #1.0;
    hresetn = 1;
    $display("[%0t] xcheck: resets released", $time);

    // keep checking well past every synchronizer and the first epoch start
    repeat (400) @(posedge core_clk);
    checking = 0;
    $display("xcheck: %0d samples in all, %0d with an unknown output", samples, unknown);
    $display("FIGURE xcheck_unknown_samples %0d", unknown);
    if (unknown != 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
