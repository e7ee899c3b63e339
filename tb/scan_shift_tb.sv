// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;

  // ports
  logic clock = 0;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] hrdata;
  wire lb_adc_en;
  wire mod_epoch;
  wire mod_chip;
  wire hreadyout;
  wire hresp;
  wire irq;

  // One generator drives every clock, so all four domains shift in phase at 20 MHz.
  twtt dut (
    .rx_fclk(clock), .rx_rst_n(1'b1), .rx_i(10'd0), .rx_q(10'd0), .rx_ovr(1'b0),
    .lb_fclk(clock), .lb_rst_n(1'b1), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(clock), .hresetn(1'b1), .hsel(1'b0), .haddr(16'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd0), .hready(1'b1), .hwdata(32'd0), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .core_clk(clock), .core_rst_n(1'b1),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  // expected lengths
  int length [CHAINS];
  int longest = 0;
  int errors = 0;

  // Each chain gets its own 16-bit LFSR sequence as its pattern.
  logic [15:0] lfsr;
  logic [4095:0] pattern [CHAINS];
  int first_one [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    // read the lengths that the flow reported
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d=%%d", chain);
      length[chain] = 0;
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $display("ERROR: no length given for chain %0d (+chain%0d=N)", chain, chain);
        errors++;
      end
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] + 256 > 4096) begin
        $display("ERROR: chain %0d is longer than the pattern store", chain);
        errors++;
      end
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int n = 0; n < 4096; n++) begin
        pattern[chain][n] = lfsr[0];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
      first_one[chain] = -1;
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    if (errors != 0) begin
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: %0d chains, longest %0d flops, shifting at %0.1f MHz", CHAINS, longest, 1000.0 / PERIOD);

    // Flush zeros through every chain so that no bit of the start state is left.
    scan_in = '0;
    repeat (longest + 8) @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        $display("ERROR: chain %0d shows %b after a flush of zeros", chain, scan_out[chain]);
        errors++;
      end
    end
    $display("scan: zeros flushed, every scan_out is 0");

    // Shift a marker 1 and then the pattern, and compare every bit that leaves each chain.
    for (int cycle = 0; cycle < 2 * longest + 208; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle == 0) ? 1'b1 : (cycle < length[chain] + 200 ? pattern[chain][cycle] : 1'b0);
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle + 1 - length[chain];
        if (sent < 0) begin
          expected = 1'b0;
        end else if (sent == 0) begin
          expected = 1'b1;
        end else begin
          expected = sent < length[chain] + 200 ? pattern[chain][sent] : 1'b0;
        end
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0) first_one[chain] = cycle + 1;
        if (sent >= 0 && sent < length[chain] + 200) checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 4) begin
            $display("ERROR: chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
          end
          wrong[chain]++;
        end
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops expected, marker after %0d shifts, %0d bits checked, %0d wrong",
               chain, length[chain], first_one[chain], checked[chain], wrong[chain]);
      $display("FIGURE scan_chain%0d_length %0d", chain, first_one[chain]);
      if (first_one[chain] != length[chain] || wrong[chain] != 0 || checked[chain] < length[chain] + 200) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("%0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
