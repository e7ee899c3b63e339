// Gate enables and modulator pins at a core reset
`timescale 1ns / 1ps

module gate_reset_edges_tb;
  import twtt_tb_pkg::*;

  localparam logic [15:0] CTRL = 16'h004, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018;
  localparam real PERIOD = 12.218;
  localparam int TRIALS = 48;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic lb_rst_n = 0;
  logic hresetn = 0;
  logic pps_in = 0;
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
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(pps_in),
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

  realtime last_edge = -1.0;
  longint edges = 0;
  always @(posedge core_clk) begin
    last_edge = $realtime;
    edges++;
    cycle++;
  end

  // pulse per second, a few times an epoch so that its edge registers are busy at every reset
  initial begin
    forever begin
      #(PERIOD * 37.3);
      pps_in = ~pps_in;
    end
  end

  int errors = 0;
  int changes = 0;
  string phase_name = "power-on";

  task automatic fail(input string message);
    errors++;
    $display("gate_reset_edges: FAIL %s", message);
  endtask

  // Every enable change must fall on a core_clk rising edge, after power-on.
  bit watching = 0;
  task automatic judge(input string gate, input logic value);
    if (!watching) return;
    changes++;
    if ($realtime != last_edge)
      fail($sformatf("%s enable went %b at %.3f ns, %.3f ns after the last core_clk edge (%s)",
                     gate, value, $realtime, $realtime - last_edge, phase_name));
  endtask

  always @(dut.u_ranging_gate.enable) judge("ranging", dut.u_ranging_gate.enable);
  always @(dut.u_epoch.u_event_gate.enable) judge("event", dut.u_epoch.u_event_gate.enable);
  always @(dut.u_epoch.u_count_gate.enable) judge("count", dut.u_epoch.u_count_gate.enable);

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rd;
    int resp;
    u_ahb.access(addr, 1, data, 3'd2, rd, resp);
    if (resp != 0) fail($sformatf("write 0x%08h to 0x%04h answered %0d", data, addr, resp));
  endtask

  // Turn ranging and calibration on, as the block leaves every core reset with both off.
  task automatic start_ranging();
    wait (u_ahb.edges > 0);
    repeat (12) @(posedge hclk);
    reg_write(CAL_PERIOD, 2);
    reg_write(LB_LEAD, 256);
    reg_write(CTRL, 32'h0000_0A03);
  endtask

  // Assert core reset at a phase of core_clk, hold it for cycles edges, and release it.
  // Mode 0 runs the clock throughout, mode 1 stops it before the assertion and starts it
  // mid-reset, mode 2 stops it from before the assertion until after the release.
  task automatic core_reset(input int mode, input real offset, input int cycles);
    realtime fell;
    longint rise_edges;
    longint start_edges;
    @(posedge core_clk);
    if (mode != 0) begin
      #(PERIOD / 2.0 + 0.5);
      clock_on = 0;
      #(PERIOD * 3.0);
    end
    #(offset);
    phase_name = $sformatf("mode %0d offset %.3f", mode, offset);
    core_rst_n = 0;
    fell = $realtime;
    #0.001;
    if (lb_adc_en !== 1'b0 || mod_epoch !== 1'b0 || mod_chip !== 1'b0)
      fail($sformatf("lb_adc_en %b mod_epoch %b mod_chip %b just after core_rst_n fell (%s)",
                     lb_adc_en, mod_epoch, mod_chip, phase_name));
    if (mode == 1) begin
      #(PERIOD * 5.0);
      clock_on = 1;
    end
    if (mode == 2) begin
      #(PERIOD * 5.0);
    end else begin
      repeat (cycles) @(posedge core_clk);
      #(offset / 2.0);
    end
    core_rst_n = 1;
    if (mode == 2) begin
      #(PERIOD * 2.0);
      clock_on = 1;
    end
    rise_edges = edges;
    @(posedge mod_epoch);
    if (mode != 2 && edges - rise_edges != 3)
      fail($sformatf("first mod_epoch after the release at core_clk edge %0d after core_rst_n rose, expected 3 (%s)",
                     edges - rise_edges, phase_name));
    if (lb_adc_en !== 1'b0) fail($sformatf("lb_adc_en high at the first epoch after the release (%s)", phase_name));
    phase_name = "ranging";
  endtask

  initial begin
    int seed;
    int mode;
    real offset;
    int wait_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("gate_reset_edges: %0d core resets, seed %0d", TRIALS, seed);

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
    @(posedge mod_epoch);
    watching = 1;
    phase_name = "ranging";
    start_ranging();

    for (int trial = 0; trial < TRIALS; trial++) begin
      mode = (trial % 6 == 5) ? 2 : (trial % 3 == 2) ? 1 : 0;
      offset = PERIOD * real'($urandom_range(1, 999)) / 1000.0;
      wait_cycles = $urandom_range(200, 2 * 8184);
      // aim some resets at the epoch end and at the loopback request's rise
      if (trial % 4 == 1) begin
        @(posedge dut.u_epoch.end_next);
        offset = PERIOD * real'($urandom_range(1, 999)) / 1000.0;
      end else if (trial % 4 == 3) begin
        @(posedge lb_adc_en);
      end else begin
        repeat (wait_cycles) @(posedge core_clk);
      end
      core_reset(mode, offset, 20);
      $display("gate_reset_edges: trial %0d mode %0d offset %.3f ns, %0d enable changes so far, %0d errors",
               trial, mode, offset, changes, errors);
      start_ranging();
    end

    if (errors == 0) $display("GATE RESET EDGES PASS: %0d trials, %0d enable changes, all on core_clk edges", TRIALS, changes);
    else $error("GATE RESET EDGES FAIL: %0d errors", errors);
    $finish;
  end

endmodule
