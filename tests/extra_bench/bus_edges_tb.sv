// Bus responses around resets
`timescale 1ns / 1ps

module bus_edges_tb;

  localparam real HCLK_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TRIALS = 32;
  localparam int WAIT_LIMIT = 64;

  localparam logic [15:0] ID = 16'h000, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018, TEMP = 16'h028;
  localparam logic [31:0] ID_VALUE = 32'h5457_0100;

  // responses
  localparam int OKAY = 0, ERROR = 1, HUNG = 2;

  real period = 12.218;
  string test_name = "core_release";

  // clocks
  // core_clk rises on odd picoseconds and hclk on even ones, so their edges never meet.
  logic core_clk = 0;
  logic hclk = 0;
  logic adc_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #(period / 2.0) adc_clk = ~adc_clk;
  end

  // resets start high and fall at once, so that every clear sees an edge
  logic core_rst_n = 1;
  logic hresetn = 1;
  logic port_rst_n = 1;

  // bus
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         lb_adc_en;
  wire         mod_epoch;
  wire         mod_chip;
  wire  [7:0]  scan_out;

  twtt dut (
    .rx_fclk(adc_clk), .rx_rst_n(port_rst_n), .rx_i(10'd0), .rx_q(10'd0), .rx_ovr(1'b0),
    .lb_fclk(adc_clk), .lb_rst_n(port_rst_n), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .irq(irq),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  int failures = 0;
  int checks = 0;

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) $display("bus_edges: FAIL %0t: %s", $time, message);
    end
  endfunction

  function automatic string response_name(input int resp);
    return resp == OKAY ? "OKAY" : (resp == ERROR ? "ERROR" : "no response");
  endfunction

  // ------------------------------------------------------------------
  // bus master, driving just after each hclk edge

  // Put one address phase on the bus. It ends at the next edge.
  task automatic address_phase(input logic [15:0] addr, input bit write);
    check(hreadyout === 1'b1, $sformatf("address phase to 0x%04h driven while hreadyout is low", addr));
    hsel = 1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = 3'd2;
  endtask

  // End the address phase and wait for the response.
  task automatic data_phase(input logic [31:0] wdata, output int resp, output logic [31:0] rdata);
    int waits = 0;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = wdata;
    resp = HUNG;
    rdata = 'x;
    forever begin
      @(negedge hclk);
      if (hreadyout) begin
        resp = hresp ? ERROR : OKAY;
        rdata = hrdata;
        @(posedge hclk);
        #1;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        @(posedge hclk);
        #1;
        break;
      end
    end
  endtask

  task automatic access(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                        output int resp, output logic [31:0] rdata);
    address_phase(addr, write);
    data_phase(wdata, resp, rdata);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    int resp;
    logic [31:0] rdata;
    access(addr, 0, '0, resp, rdata);
    check(resp == OKAY && rdata === value,
          $sformatf("read of 0x%04h answered %s with 0x%08h, expected OKAY with 0x%08h", addr, response_name(resp), rdata, value));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value);
    int resp;
    logic [31:0] rdata;
    access(addr, 1, value, resp, rdata);
    check(resp == OKAY, $sformatf("write of 0x%04h answered %s, expected OKAY", addr, response_name(resp)));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge hclk);
    #1;
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic power_on();
    #0.5;
    core_rst_n = 0;
    hresetn = 0;
    port_rst_n = 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #4;
    core_rst_n = 1;
    port_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    repeat (8) @(posedge core_clk);
    idle_cycles(4);
  endtask

  // ------------------------------------------------------------------
  // Core reset release. The clocked reset is released at the third core_clk edge after
  // core_rst_n rises. A transfer whose address phase ends at the second hclk edge after it, or
  // earlier, must get ERROR, and one that ends at the fourth edge or later must get OKAY.

  task automatic core_release();
    int resp;
    logic [31:0] rdata;
    int target;
    realtime release_time;
    realtime phase;
    int edge_count;
    int refused = 0;
    int accepted = 0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      target = (trial % 4 == 3) ? 4 : ((trial % 8 == 4) ? 1 : 2);
      phase = -1.0;

      // fall between core_clk edges, at a trial's own offset
      @(posedge core_clk);
      #(1.0 + (trial % 5) * 2.0);
      core_rst_n = 0;
      repeat (CORE_RESET_CYCLES + trial % 3) @(posedge core_clk);
      #(2.0 + (trial % 7) * 1.3);
      core_rst_n = 1;

      // find the release from the first edge after the rise, then drive just after the hclk edge
      // before the target one
      @(posedge core_clk);
      release_time = $realtime + 2.0 * period;
      edge_count = 0;
      forever begin
        @(posedge hclk);
        if ($realtime > release_time) edge_count++;
        #1;
        if (edge_count == 0 && $realtime - 1.0 + HCLK_PERIOD > release_time) phase = $realtime - 1.0 + HCLK_PERIOD - release_time;
        if ($realtime - 1.0 + HCLK_PERIOD > release_time && edge_count + 1 == target) break;
      end
      access(ID, 0, '0, resp, rdata);
      if (target <= 2) begin
        refused++;
        check(resp == ERROR, $sformatf("trial %0d: read of ID, address phase ended at hclk edge %0d after the clocked reset's release (first edge %.3f ns after it), answered %s, expected ERROR",
                                       trial, target, phase, response_name(resp)));
      end else begin
        accepted++;
        check(resp == OKAY && rdata === ID_VALUE,
              $sformatf("trial %0d: read of ID, address phase ended at hclk edge %0d after the clocked reset's release, answered %s with 0x%08h, expected OKAY with 0x%08h",
                        trial, target, response_name(resp), rdata, ID_VALUE));
      end
      $display("bus_edges: trial %0d, first hclk edge %.3f ns after the release, edge %0d answered %s",
               trial, phase, target, response_name(resp));
      idle_cycles(6);
      expect_read(ID, ID_VALUE);
    end
    $display("bus_edges: %0d refused and %0d accepted transfers judged", refused, accepted);
  endtask

  // ------------------------------------------------------------------
  // Response register. hresetn clears it, and it is loaded only after the synchronized acknowledge,
  // so HRDATA keeps the last response's word between transfers and through the wait states, and
  // changes only in the last wait state before HREADYOUT rises (or before an ERROR's first cycle).
  // No transfer is withdrawn by hresetn or cut off by a core reset here, whose late answer could
  // change HRDATA later.

  bit watch_rdata = 0;
  bit have_sample = 0;
  bit changed = 0;
  logic [31:0] last_rdata;
  logic last_resetn;

  always @(negedge hclk) begin
    if (!watch_rdata) begin
      have_sample = 0;
      changed = 0;
    end else begin
      if (changed) begin
        check(hreadyout !== hresp, $sformatf("HRDATA changed to 0x%08h one cycle before hreadyout %b, hresp %b, not before a response",
                                             last_rdata, hreadyout, hresp));
        changed = 0;
      end
      if (have_sample && !last_resetn) begin
        check(hrdata === '0, $sformatf("HRDATA 0x%08h after hresetn, expected 0", hrdata));
      end else if (have_sample && hrdata !== last_rdata) begin
        check(hreadyout === 1'b0, $sformatf("HRDATA changed from 0x%08h to 0x%08h with hreadyout high, outside a response",
                                            last_rdata, hrdata));
        changed = 1;
      end
      last_rdata = hrdata;
      last_resetn = hresetn;
      have_sample = 1;
    end
  end

  task automatic bus_reset(input int cycles);
    hresetn = 0;
    idle_cycles(cycles);
    hresetn = 1;
  endtask

  task automatic response_hold();
    watch_rdata = 1;
    idle_cycles(3);
    check(hrdata === '0, $sformatf("HRDATA 0x%08h after power on, expected 0", hrdata));

    // different words in turn
    expect_read(ID, ID_VALUE);
    idle_cycles(5);
    expect_write(LB_LEAD, 32'h0000_0123);
    expect_read(CAL_PERIOD, 32'h0);
    idle_cycles(2);
    expect_read(LB_LEAD, 32'h0000_0123);
    expect_write(TEMP, 32'h0000_5A5A);
    expect_read(ID, ID_VALUE);
    expect_read(TEMP, 32'h0000_5A5A);
    $display("bus_edges: HRDATA held across %0d checks of transfers", checks);

    // AHB resets between transfers, after words of each kind
    for (int cycles = 2; cycles <= 5; cycles++) begin
      idle_cycles(cycles);
      bus_reset(cycles);
      idle_cycles(4);
      check(hrdata === '0, $sformatf("HRDATA 0x%08h %0d cycles after a %0d-cycle hresetn, expected 0", hrdata, 4, cycles));
      expect_read(cycles % 2 ? ID : LB_LEAD, cycles % 2 ? ID_VALUE : 32'h0000_0123);
      expect_write(TEMP, 32'(cycles));
    end
    $display("bus_edges: HRDATA cleared by 4 AHB resets");
    watch_rdata = 0;
  endtask

  // ------------------------------------------------------------------

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog after 2 ms");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("bus_edges: test %s, core_clk period %.3f ns", test_name, period);
    power_on();
    case (test_name)
      "core_release": core_release();
      "response_hold": response_hold();
      default: check(0, {"unknown test ", test_name});
    endcase
    $display("bus_edges: %0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
