// Core reset that no core_clk edge sees
`timescale 1ns / 1ps

module stopped_clock_reset_tb;
  import twtt_tb_pkg::*;

  localparam logic [15:0] CTRL = 16'h004, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018;
  localparam real PERIOD = 12.218;
  localparam int TRIALS = 24;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic lb_rst_n = 0;
  logic hresetn = 0;
  bit clock_on = 1;

  wire rx_fclk;
  wire lb_fclk;
  wire [9:0] rx_i;
  wire [9:0] rx_q;
  wire [9:0] lb_i;
  wire [9:0] lb_q;
  wire rx_ovr;
  wire lb_ovr;
  logic lb_adc_en;
  logic mod_epoch;
  logic mod_chip;
  logic irq;
  logic hsel;
  logic [15:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [7:0] scan_out;
  longint cycle = 0;

  adc_source u_rx_adc (.cycle(cycle), .fclk(rx_fclk), .i(rx_i), .q(rx_q), .ovr(rx_ovr));
  adc_source u_lb_adc (.cycle(cycle), .fclk(lb_fclk), .i(lb_i), .q(lb_q), .ovr(lb_ovr));

  ahb_master u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp)
  );

  twtt dut (
    .rx_fclk(rx_fclk), .rx_rst_n(rx_rst_n), .rx_i(rx_i), .rx_q(rx_q), .rx_ovr(rx_ovr),
    .lb_fclk(lb_fclk), .lb_rst_n(lb_rst_n), .lb_i(lb_i), .lb_q(lb_q), .lb_ovr(lb_ovr),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .irq(irq),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // core clock that the bench can stop low
  initial begin
    forever begin
      #(PERIOD / 2.0);
      if (clock_on || core_clk) core_clk = ~core_clk;
    end
  end

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  longint edges = 0;
  always @(posedge core_clk) begin
    edges++;
    cycle++;
  end

  int errors = 0;
  string trial_name = "";

  task automatic fail(input string message);
    errors++;
    $display("stopped_clock_reset: FAIL %s (%s)", message, trial_name);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    int resp;
    u_ahb.access(addr, 1, data, 3'd2, rd, resp);
    if (resp != 0) fail($sformatf("write 0x%08h to 0x%04h answered %0d", data, addr, resp));
  endtask

  // Turn ranging and calibration on, as every core reset leaves both off.
  task automatic start_ranging();
    repeat (12) @(posedge hclk);
    reg_write(CAL_PERIOD, 2);
    reg_write(LB_LEAD, 256);
    reg_write(CTRL, 32'h0000_0A03);
  endtask

  // Count the core_clk edges at which the gate reset is low. The registers behind the gate enables
  // must see it for a whole edge at every core reset.
  int gate_reset_edges = 0;
  always @(posedge core_clk) begin
    if (dut.u_epoch.gate_rst_n === 1'b0) gate_reset_edges++;
  end

  // Reset with the clock stopped low from before the assertion until after the release, as at power-on
  // ahead of the synthesizer's lock, with a pulse that no clock edge sees, or with the clock running for
  // the minimum length.
  localparam int RUNNING = 0, STOPPED = 1, SHORT = 2;

  task automatic core_reset(input int kind);
    longint start_edges;
    int epoch_edge;
    bit request_seen;
    @(posedge core_clk);
    gate_reset_edges = 0;
    if (kind == STOPPED) begin
      #(PERIOD / 2.0 + 0.5);
      clock_on = 0;
      #(PERIOD * 3.0);
      core_rst_n = 0;
      #(PERIOD * 5.0);
      core_rst_n = 1;
      #(PERIOD * 2.0);
      start_edges = edges;
      clock_on = 1;
    end else if (kind == SHORT) begin
      #(PERIOD * 0.3);
      core_rst_n = 0;
      #(PERIOD * 0.4);
      start_edges = edges;
      core_rst_n = 1;
    end else begin
      #(PERIOD * 0.3);
      core_rst_n = 0;
      repeat (16) @(posedge core_clk);
      #(PERIOD * 0.3);
      start_edges = edges;
      core_rst_n = 1;
    end

    // the first epoch starts at the third edge after the release, or after the clock starts, and
    // nothing asks for the loopback ADC
    epoch_edge = -1;
    request_seen = 0;
    repeat (8200) begin
      @(posedge core_clk);
      #1;
      if (lb_adc_en !== 1'b0) request_seen = 1;
      if (mod_epoch === 1'b1 && epoch_edge < 0) epoch_edge = int'(edges - start_edges);
      if (edges - start_edges == 3 && dut.u_kalman.phase !== '0)
        fail($sformatf("the filter is in phase %0d after the reset", dut.u_kalman.phase));
    end
    // A reset that no edge saw may take one more edge, as the clocked reset needs two edges to assert.
    if (epoch_edge != 3 && !(kind != RUNNING && epoch_edge == 4))
      fail($sformatf("first mod_epoch at core_clk edge %0d after the release, expected 3%s", epoch_edge,
                     kind != RUNNING ? " or 4" : ""));
    if (request_seen)
      fail("lb_adc_en rose in the first epoch after the reset, with CTRL cleared");
    if (gate_reset_edges == 0)
      fail("no core_clk edge saw the gate reset asserted");
  endtask

  initial begin
    int seed;
    int aim;
    int kind;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("stopped_clock_reset: %0d core resets, seed %0d", TRIALS, seed);

    // power on with the clock running
    u_rx_adc.period_ns = PERIOD;
    u_lb_adc.period_ns = 12.2;
    @(posedge core_clk);
    u_rx_adc.start($realtime + 2.0);
    u_lb_adc.start($realtime + 5.0);
    repeat (20) @(posedge core_clk);
    #2;
    rx_rst_n = 1;
    lb_rst_n = 1;
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    start_ranging();

    for (int trial = 0; trial < TRIALS; trial++) begin
      // every fourth reset runs the clock for the minimum length, as a control
      kind = (trial % 4 == 3) ? RUNNING : (trial % 4 == 2) ? SHORT : STOPPED;
      aim = trial % 3;

      // aim at a random cycle, at the loopback request, or at a filter run
      repeat ($urandom_range(100, 8184)) @(posedge core_clk);
      if (aim == 1) @(posedge lb_adc_en);
      if (aim == 2) wait (dut.u_kalman.phase != '0);
      trial_name = $sformatf("trial %0d, %s, aimed at %s", trial,
                             kind == STOPPED ? "clock stopped" : kind == SHORT ? "pulse between edges" : "clock running",
                             aim == 0 ? "a random cycle" : aim == 1 ? "the loopback request" : "a filter run");
      core_reset(kind);
      $display("stopped_clock_reset: %s, gate reset seen at %0d edges, %0d errors so far", trial_name, gate_reset_edges, errors);
      start_ranging();
    end

    if (errors == 0) $display("STOPPED CLOCK RESET PASS: %0d trials", TRIALS);
    else $error("STOPPED CLOCK RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
