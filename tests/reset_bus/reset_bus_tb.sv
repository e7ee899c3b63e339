// Resets of each clock domain, seen at the ports
`timescale 1ns / 1ps

module reset_bus_tb;
  import twtt_tb_pkg::*;

  localparam real PERIOD = 12.218;
  localparam real HCLK_PERIOD = 20.0;
  localparam real LB_PERIOD = PERIOD * 1.0001;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int HCLK_RESET_CYCLES = 2;
  localparam real PIN_FALL_NS = 6.5;

  // register offsets
  localparam logic [15:0] ID = 16'h000, CTRL = 16'h004, STATUS = 16'h008, IRQ_STATUS = 16'h00C;
  localparam logic [15:0] IRQ_ENABLE = 16'h010, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018;
  localparam logic [15:0] RX_CODE_RATE = 16'h044, RX_NEWEST = 16'h0B0, RX_SLOT = 16'h100;
  localparam logic [15:0] TX_TABLE = 16'h3000;
  localparam int RX = 0, LB = 1;
  localparam int EPOCH_INVALID = 4;

  // responses of the bus master
  localparam int OKAY = 0, ERROR = 1, ABORTED = 2, HUNG = 3;

  // what the interface allows for one transfer
  localparam int MUST_OKAY = 0, MUST_ERROR = 1, EDGE_EITHER = 2, IN_PROGRESS = 3;

  // clocks; core_clk can be held low
  logic core_clk = 0;
  logic hclk = 0;
  bit core_clock_on = 1;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      if (core_clock_on || core_clk) core_clk = ~core_clk;
    end
  end

  // hclk edges fall on even picoseconds and core_clk edges on odd ones, so they never meet
  initial begin
    #3.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Every reset starts high and falls in the first nanoseconds, so that from a random start state
  // each asynchronous clear sees a falling edge, as it would at power on.
  logic core_rst_n = 1;
  logic rx_rst_n = 1;
  logic lb_rst_n = 1;
  logic hresetn = 1;

  wire rx_fclk;
  wire lb_fclk;
  wire [9:0] rx_i;
  wire [9:0] rx_q;
  wire [9:0] lb_i;
  wire [9:0] lb_q;
  wire rx_ovr;
  wire lb_ovr;
  wire lb_adc_en;
  wire mod_epoch;
  wire mod_chip;
  wire irq;
  wire hsel;
  wire [15:0] haddr;
  wire [1:0] htrans;
  wire hwrite;
  wire [2:0] hsize;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [7:0] scan_out;
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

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

  // ------------------------------------------------------------------
  // findings

  string test_name = "core_bus";
  string phase_name = "";
  int failures = 0;
  int checks = 0;
  int trials = 0;
  bit quick = 0;
  bit trace = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 60) $display("reset_bus: FAIL %0t %s: %s", $time, phase_name, message);
    if (failures == 60) $display("reset_bus: further failures are counted only");
  endfunction

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  // ------------------------------------------------------------------
  // register map with reset values, and the values written before a reset

  typedef struct {
    logic [15:0] addr;
    logic [31:0] value;
    bit rw;
    logic [31:0] pattern;
  } register_t;

  register_t map[$];

  function automatic void add(input logic [15:0] addr, input logic [31:0] value, input bit rw, input logic [31:0] pattern);
    register_t r;
    r.addr = addr;
    r.value = value;
    r.rw = rw;
    r.pattern = pattern;
    map.push_back(r);
  endfunction

  // A pattern of 0 leaves the register alone before a reset: read-only registers, CTRL and its
  // schedule (set by each test), IRQ_STATUS (write 1 to clear), the slews and the filter's state.
  function automatic void build_map();
    add(16'h000, 32'h5457_0100, 0, 0);
    add(16'h004, 32'h0000_0A00, 1, 0);
    add(16'h008, 0, 0, 0);
    add(16'h00C, 0, 0, 0);
    add(16'h010, 0, 1, 32'h0000_003F);
    add(16'h014, 0, 1, 0);
    add(16'h018, 256, 1, 0);
    add(16'h01C, 0, 0, 0);
    add(16'h020, 0, 0, 0);
    add(16'h024, 0, 0, 0);
    add(16'h028, 0, 1, 32'h0000_1234);
    add(16'h040, 0, 1, 32'h0123_4567);
    add(16'h044, 32'h4000_0000, 1, 0);
    add(16'h048, 32'h0000_0001, 1, 32'h0000_0155);
    add(16'h04C, 0, 1, 0);
    add(16'h050, 0, 1, 32'h0765_4321);
    add(16'h054, 32'h4000_0000, 1, 32'h4000_1000);
    add(16'h058, 32'h0000_0001, 1, 32'h0000_02AA);
    add(16'h05C, 0, 1, 0);
    add(16'h060, 0, 1, 32'h1111_0000);
    add(16'h064, 0, 1, 32'h2222_0000);
    for (int a = 16'h080; a <= 16'h0B4; a += 4) add(16'(a), 0, 0, 0);
    add(16'h0C0, 0, 1, 32'h0000_5000);
    add(16'h0C4, 0, 1, 32'h0000_0003);
    add(16'h0E0, 0, 1, 0);
    add(16'h0E4, 0, 1, 32'h0000_0100);
    add(16'h0E8, 0, 1, 32'h0000_0200);
    add(16'h0EC, 0, 1, 32'h0000_0300);
    add(16'h0F0, 32'h0001_0000, 1, 32'h0002_0000);
    add(16'h0F4, 32'h0001_0000, 1, 32'h0003_0000);
    add(16'h0F8, 32'h0001_0000, 1, 32'h0004_0000);
    add(16'h0FC, 32'h0100_0000, 1, 32'h0200_0000);
    for (int s = 0; s < 16; s++) add(16'h100 + 16'(4 * s), 0, 0, 0);
    for (int s = 0; s < 16; s++) add(16'h140 + 16'(4 * s), 0, 0, 0);
    for (int a = 16'h200; a <= 16'h228; a += 4) add(16'(a), 0, 0, 0);
  endfunction

  // Take a changed expectation from the command line (+expect_reset=ADDR:VALUE, in hex), so that a
  // case can show the check failing on a wrong reset value.
  function automatic void override_map();
    string text;
    int addr;
    int value;
    if (!$value$plusargs("expect_reset=%s", text)) return;
    if ($sscanf(text, "%h:%h", addr, value) != 2) begin
      $display("reset_bus: FAIL cannot read +expect_reset=%s", text);
      failures++;
      return;
    end
    foreach (map[n]) begin
      if (map[n].addr == 16'(addr)) begin
        map[n].value = value;
        $display("reset_bus: expecting 0x%08h from 0x%04h after core reset, as the command line says", value, addr);
        return;
      end
    end
    $display("reset_bus: FAIL +expect_reset names no register at 0x%04h", addr);
    failures++;
  endfunction

  // values that the RW registers hold, as read back after their patterns were written
  logic [31:0] held[logic [15:0]];

  // ------------------------------------------------------------------
  // resets seen by the bus, in hclk edges of the master's count

  typedef struct {
    longint fall_edge;
    bit released;
    longint release_edge;
  } core_reset_t;

  core_reset_t core_resets[$];
  longint hresetn_low_edges[$];
  longint hresetn_high_edges[$];

  // core cycle of the first mod_epoch after the release
  int first_epoch_expected = 3;

  // A transfer is accepted from this hclk edge after the clocked reset's release on, and refused
  // up to two edges before it.
  int accept_edge = 4;

  bit core_in_reset = 0;
  int core_falls = 0;
  longint core_rise_cycle = 0;

  // Classify one transfer by the core resets, from the edge that ended its address phase and the
  // edge at which its response ended.
  function automatic int allowed(input longint address_edge, input longint done_edge);
    for (int n = core_resets.size() - 1; n >= 0; n--) begin
      core_reset_t r = core_resets[n];
      longint after;
      if (r.fall_edge >= address_edge) begin
        if (r.fall_edge < done_edge) return IN_PROGRESS;
        continue;
      end
      if (!r.released || address_edge <= r.release_edge) return MUST_ERROR;
      after = address_edge - r.release_edge;
      if (after < accept_edge - 1) return MUST_ERROR;
      if (after == accept_edge - 1) return EDGE_EITHER;
      return MUST_OKAY;
    end
    return MUST_OKAY;
  endfunction

  function automatic bit hresetn_during(input longint address_edge, input longint done_edge);
    foreach (hresetn_low_edges[n]) begin
      longint high = (n < hresetn_high_edges.size()) ? hresetn_high_edges[n] : done_edge + 1;
      if (hresetn_low_edges[n] < done_edge && high >= address_edge - 1) return 1;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // expected contents of the target register and of the table entries

  localparam logic [31:0] TARGET_RESET = 32'h4000_0000;
  logic [31:0] target_value = TARGET_RESET;
  logic [31:0] target_before_fall = TARGET_RESET;
  // words that writes cut by hresetn or a core reset may have left, besides the expected one
  logic [31:0] target_others[$];

  logic [31:0] table_value[256];
  logic [31:0] table_others[256][$];
  bit table_known[256];

  int count_by_class[4][4];
  int refusal_waits_min = 1000;
  int refusal_waits_max = 0;
  int writes_refused = 0;
  int writes_accepted = 0;

  function automatic string class_name(input int c);
    case (c)
      MUST_OKAY: return "accepted";
      MUST_ERROR: return "refused";
      EDGE_EITHER: return "third edge";
      default: return "in progress";
    endcase
  endfunction

  function automatic string resp_name(input int r);
    case (r)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      ABORTED: return "aborted by hresetn";
      default: return "no response";
    endcase
  endfunction

  // One transfer to the target register (entry < 0) or to a transmit table entry, checked against
  // the interface's transfer outcomes and folded into the expected contents.
  task automatic bus_op(input int entry, input bit write, input logic [31:0] data, output int resp,
                        output logic [31:0] rdata, output int kind);
    logic [15:0] addr;
    longint address_edge;
    longint done_edge;
    bit is_table;
    int falls_before;
    bit reset_after;
    is_table = entry >= 0;
    falls_before = core_falls;
    addr = is_table ? TX_TABLE + 16'(4 * entry) : RX_CODE_RATE;
    u_ahb.access(addr, write, data, 3'd2, rdata, resp);
    address_edge = u_ahb.last_address_edge;
    done_edge = u_ahb.edges;
    kind = allowed(address_edge, done_edge);
    // a core reset that fell after the address phase, also just after the response
    reset_after = core_falls != falls_before;
    checks++;
    if (trace)
      $display("reset_bus: trace %s 0x%04h data 0x%08h %s, address edge %0d, done edge %0d, %s",
               write ? "write" : "read", addr, write ? data : rdata, resp_name(resp), address_edge, done_edge, class_name(kind));

    // response
    if (resp == ABORTED || resp == HUNG) begin
      if (!(resp == ABORTED && hresetn_during(address_edge, done_edge)))
        fail($sformatf("%s of 0x%04h: %s", write ? "write" : "read", addr, resp_name(resp)));
      if (write && !is_table) target_others.push_back(data);
      if (write && is_table) table_others[entry].push_back(data);
      return;
    end
    count_by_class[kind][resp]++;
    if (resp == ERROR && kind == MUST_ERROR) begin
      if (done_edge - address_edge < refusal_waits_min) refusal_waits_min = int'(done_edge - address_edge);
      if (done_edge - address_edge > refusal_waits_max) refusal_waits_max = int'(done_edge - address_edge);
    end
    if (kind == MUST_OKAY && resp != OKAY)
      fail($sformatf("%s of 0x%04h, address phase ended %0d hclk edges after the clocked reset's release, answered %s, expected OKAY",
                     write ? "write" : "read", addr, address_edge - last_release_edge(), resp_name(resp)));
    if (kind == MUST_ERROR && resp != ERROR)
      fail($sformatf("%s of 0x%04h, address phase ended %s, answered %s, expected ERROR",
                     write ? "write" : "read", addr, edge_text(address_edge), resp_name(resp)));

    // effect of a write
    if (write) begin
      if (resp == OKAY) writes_accepted++;
      else writes_refused++;
      if (!is_table) begin
        // A core reset after the address phase clears the register whatever the answer.
        if (!reset_after && resp == OKAY) begin
          target_value = data;
          target_others.delete();
        end
      end else if (resp == OKAY) begin
        table_value[entry] = data;
        table_others[entry].delete();
        table_known[entry] = 1;
      end else if (kind == IN_PROGRESS) begin
        table_others[entry].push_back(data);
      end
      return;
    end

    // data of a read
    if (resp != OKAY) return;
    if (!is_table) begin
      if (reset_after) begin
        check(rdata === target_before_fall, $sformatf("read of the target answered OKAY across a core reset with 0x%08h, expected 0x%08h",
                                                      rdata, target_before_fall));
      end else begin
        expect_value("the target register", rdata, target_value, target_others);
        target_value = rdata;
        target_others.delete();
      end
    end else if (table_known[entry]) begin
      expect_value($sformatf("table entry %0d", entry), rdata, table_value[entry], table_others[entry]);
      table_value[entry] = rdata;
      table_others[entry].delete();
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] value,
                              input logic [31:0] others[$]);
    string text;
    checks++;
    if (got === value) return;
    foreach (others[n]) if (got === others[n]) return;
    text = $sformatf("0x%08h", value);
    foreach (others[n]) text = {text, $sformatf(" or 0x%08h", others[n])};
    fail($sformatf("%s reads 0x%08h, expected %s", what, got, text));
  endtask

  function automatic longint last_release_edge();
    if (core_resets.size() == 0 || !core_resets[$].released) return 0;
    return core_resets[$].release_edge;
  endfunction

  function automatic string edge_text(input longint address_edge);
    core_reset_t r;
    if (core_resets.size() == 0) return "with no core reset";
    r = core_resets[$];
    if (!r.released || address_edge <= r.release_edge)
      return $sformatf("%0d hclk edges after core_rst_n fell, before the clocked reset's release", address_edge - r.fall_edge);
    return $sformatf("%0d hclk edges after the clocked reset's release", address_edge - r.release_edge);
  endfunction

  // plain register access, outside the sweeps
  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    u_ahb.access(addr, 1, data, 3'd2, rdata, resp);
    check(resp == OKAY, $sformatf("write 0x%08h to 0x%04h answered %s", data, addr, resp_name(resp)));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    u_ahb.access(addr, 0, 0, 3'd2, data, resp);
    check(resp == OKAY, $sformatf("read of 0x%04h answered %s", addr, resp_name(resp)));
  endtask

  // ------------------------------------------------------------------
  // core_clk pins: epoch and chip strobes after the release, and every pin low in reset

  longint epoch_cycle = -1;
  bit epoch_known = 0;
  int first_epoch_edge = -1;
  longint epochs_seen = 0;

  // Sample the pins just before the next edge, which a routed netlist with SDF needs too.
  always @(posedge core_clk) begin
    longint now;
    #(PERIOD - 1.0);
    now = cycle;
    if (!core_in_reset && core_rst_n === 1'b1) begin
      if ($isunknown({mod_epoch, mod_chip, lb_adc_en})) fail("a core_clk pin is unknown out of reset");
      if (first_epoch_edge < 0 && mod_epoch === 1'b1) first_epoch_edge = int'(now - core_rise_cycle);
      if (mod_epoch === 1'b1) begin
        if (epoch_known && now - epoch_cycle != EPOCH)
          fail($sformatf("mod_epoch %0d cycles after the last one, expected %0d", now - epoch_cycle, EPOCH));
        epoch_cycle = now;
        epoch_known = 1;
        epochs_seen++;
      end else if (epoch_known && now - epoch_cycle == EPOCH) begin
        fail("mod_epoch missed an epoch start");
        epoch_known = 0;
      end
      if (epoch_known && mod_chip !== ((now - epoch_cycle) % 4 == 0))
        fail($sformatf("mod_chip is %b in epoch cycle %0d", mod_chip, now - epoch_cycle));
    end
  end

  // lb_adc_en, mod_epoch and mod_chip must be low from 6.5 ns after the fall until the release.
  always @(negedge core_rst_n) begin
    realtime fell;
    fell = $realtime;
    #(PIN_FALL_NS);
    while (core_rst_n === 1'b0) begin
      checks++;
      if ({lb_adc_en, mod_epoch, mod_chip} !== 3'b000) begin
        fail($sformatf("lb_adc_en, mod_epoch, mod_chip are %b%b%b %.3f ns after core_rst_n fell",
                       lb_adc_en, mod_epoch, mod_chip, $realtime - fell));
        break;
      end
      @(core_rst_n or lb_adc_en or mod_epoch or mod_chip);
    end
  end

  // ------------------------------------------------------------------
  // resets

  // Hold core_rst_n low for a number of core_clk edges and release it a third of a period after the
  // last one. The clocked reset is released at the third edge after the rise.
  task automatic core_reset(input int edges);
    core_reset_t r;
    core_rst_n = 0;
    core_in_reset = 1;
    core_falls++;
    epoch_known = 0;
    r.fall_edge = u_ahb.edges;
    r.released = 0;
    r.release_edge = 0;
    core_resets.push_back(r);
    target_before_fall = target_value;
    target_value = TARGET_RESET;
    target_others.delete();
    repeat (edges) @(posedge core_clk);
    #(PERIOD / 3.0);
    core_rst_n = 1;
    core_rise_cycle = cycle;
    first_epoch_edge = -1;
    core_in_reset = 0;
    repeat (3) @(posedge core_clk);
    core_resets[$].released = 1;
    core_resets[$].release_edge = u_ahb.edges;
  endtask

  // The first epoch starts in the third core cycle after the release.
  task automatic check_first_epoch();
    wait (cycle >= core_rise_cycle + 6);
    #(PERIOD);
    check(first_epoch_edge == first_epoch_expected,
          $sformatf("first mod_epoch after core edge %0d from the release, expected %0d", first_epoch_edge, first_epoch_expected));
  endtask

  task automatic hresetn_pulse(input int edges);
    @(posedge hclk);
    #1;
    hresetn = 0;
    hresetn_low_edges.push_back(u_ahb.edges);
    repeat (edges) @(posedge hclk);
    #1;
    hresetn = 1;
    hresetn_high_edges.push_back(u_ahb.edges);
  endtask

  // Port reset: 4 cycles of its forwarded clock and at least 4 core_clk cycles
  task automatic port_reset(input int channel, input real length_ns);
    if (channel == RX) rx_rst_n = 0;
    else lb_rst_n = 0;
    #(length_ns);
    if (channel == RX) rx_rst_n = 1;
    else lb_rst_n = 1;
  endtask

  function automatic real port_min_ns(input int channel);
    real fclk;
    fclk = channel == RX ? u_rx_adc.period_ns : u_lb_adc.period_ns;
    return (fclk > PERIOD ? fclk : PERIOD) * PORT_RESET_CYCLES + 0.5;
  endfunction

  // ------------------------------------------------------------------
  // background traffic: the target register and table entries 0 to 15, read and written in turn

  bit traffic_on = 0;
  bit traffic_idle = 1;
  int traffic_transfers = 0;

  initial begin
    int resp;
    int kind;
    logic [31:0] rdata;
    static int step = 0;
    forever begin
      wait (traffic_on);
      traffic_idle = 0;
      while (traffic_on) begin
        case (step % 4)
          0: bus_op(-1, 1, $urandom(), resp, rdata, kind);
          1: bus_op(-1, 0, 0, resp, rdata, kind);
          2: bus_op(step % 16, 1, $urandom(), resp, rdata, kind);
          default: bus_op((step - 1) % 16, 0, 0, resp, rdata, kind);
        endcase
        step++;
        traffic_transfers++;
        repeat ($urandom_range(0, 2)) @(posedge hclk);
      end
      traffic_idle = 1;
    end
  end

  task automatic stop_traffic();
    traffic_on = 0;
    wait (traffic_idle);
  endtask

  // ------------------------------------------------------------------
  // register checks

  // Every register must read its reset value after a core reset. The table entries keep theirs.
  task automatic check_reset_values(input string what);
    logic [31:0] value;
    int wrong = 0;
    foreach (map[n]) begin
      reg_read(map[n].addr, value);
      if (map[n].addr == RX_CODE_RATE) begin
        expect_value({what, ": the target register"}, value, target_value, target_others);
        target_value = value;
        target_others.delete();
        continue;
      end
      checks++;
      if (value !== map[n].value) begin
        wrong++;
        fail($sformatf("%s: 0x%04h reads 0x%08h, reset value 0x%08h", what, map[n].addr, value, map[n].value));
      end
    end
    if (hresetn && irq !== 1'b0) fail($sformatf("%s: irq is %b with every enable cleared", what, irq));
    $display("reset_bus: %s: %0d registers read, %0d off their reset values", what, map.size(), wrong);
  endtask

  // Write each register's pattern and keep what it reads back.
  task automatic write_patterns();
    logic [31:0] value;
    foreach (map[n]) begin
      if (!map[n].rw || map[n].pattern == 0) continue;
      reg_write(map[n].addr, map[n].pattern);
      reg_read(map[n].addr, value);
      held[map[n].addr] = value;
    end
  endtask

  // A reset of another domain leaves these registers as they were.
  task automatic check_held(input string what);
    logic [31:0] value;
    int wrong = 0;
    foreach (held[addr]) begin
      reg_read(addr, value);
      checks++;
      if (value !== held[addr]) begin
        wrong++;
        fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h as written", what, addr, value, held[addr]));
      end
    end
    $display("reset_bus: %s: %0d written registers read, %0d changed", what, held.size(), wrong);
  endtask

  task automatic set_control(input logic [31:0] ctrl, input int period, input int lead);
    logic [31:0] value;
    reg_write(CAL_PERIOD, period);
    reg_write(LB_LEAD, lead);
    reg_write(CTRL, ctrl);
    reg_read(CTRL, value);
    held[CTRL] = value;
    held[CAL_PERIOD] = period;
    held[LB_LEAD] = lead;
  endtask

  // Fill table entries 0 to 15 with known words.
  task automatic fill_table();
    int resp;
    int kind;
    logic [31:0] rdata;
    for (int n = 0; n < 16; n++) begin
      bus_op(n, 1, $urandom(), resp, rdata, kind);
      check(resp == OKAY, $sformatf("table entry %0d write answered %s", n, resp_name(resp)));
    end
  endtask

  task automatic check_table(input string what);
    int resp;
    int kind;
    logic [31:0] rdata;
    for (int n = 0; n < 16; n++) bus_op(n, 0, 0, resp, rdata, kind);
  endtask

  // wait for the start of an epoch, then a number of cycles
  task automatic wait_epoch(input int cycles);
    wait (epoch_known);
    @(posedge mod_epoch);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // power on: every reset at its minimum length, asserted from time 0 and released in a random order

  task automatic power_on();
    u_rx_adc.period_ns = PERIOD;
    u_lb_adc.period_ns = LB_PERIOD;
    u_rx_adc.start(2.0);
    u_lb_adc.start(5.0);
    phase_name = "power on";
    core_in_reset = 1;
    begin
      core_reset_t r;
      r.fall_edge = 0;
      r.released = 0;
      core_resets.push_back(r);
    end
    hresetn_low_edges.push_back(0);

    #0.5;
    $display("reset_bus: start state at the outputs: hrdata 0x%08h, hreadyout %b, hresp %b, irq %b, scan_out 0x%02h",
             hrdata, hreadyout, hresp, irq, scan_out);

    // hresetn falls before the first hclk edge. The clocks then run for four core cycles before the
    // other resets fall: an RTL clear that starts low from a random state has no falling edge, so a
    // register behind a closed gate would keep its random value in simulation, where the cell holds
    // it cleared.
    #($urandom_range(0, 200) / 100.0);
    hresetn = 0;
    repeat (4) @(posedge core_clk);
    fork
      begin
        #($urandom_range(0, 200) / 100.0);
        core_rst_n = 0;
        core_resets[$].fall_edge = u_ahb.edges;
      end
      begin
        #($urandom_range(0, 200) / 100.0);
        rx_rst_n = 0;
      end
      begin
        #($urandom_range(0, 200) / 100.0);
        lb_rst_n = 0;
      end
    join
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(PERIOD / 3.0);
        core_rst_n = 1;
        core_rise_cycle = cycle;
        first_epoch_edge = -1;
        core_in_reset = 0;
        repeat (3) @(posedge core_clk);
        core_resets[$].released = 1;
        core_resets[$].release_edge = u_ahb.edges;
      end
      begin
        fork
          repeat (PORT_RESET_CYCLES) @(posedge rx_fclk);
          repeat (PORT_RESET_CYCLES) @(posedge core_clk);
        join
        #0.5;
        rx_rst_n = 1;
      end
      begin
        fork
          repeat (PORT_RESET_CYCLES) @(posedge lb_fclk);
          repeat (PORT_RESET_CYCLES) @(posedge core_clk);
        join
        #0.5;
        lb_rst_n = 1;
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #1;
        hresetn = 1;
        hresetn_high_edges.push_back(u_ahb.edges);
      end
    join
    check_first_epoch();
    $display("reset_bus: power on: core_rst_n, rx_rst_n, lb_rst_n and hresetn released at their minimum lengths");
  endtask

  // ------------------------------------------------------------------
  // core reset and the bus, one transfer at each hclk edge

  int sweep_target_edges = 12;

  // Put the address phase's end at hclk edge k after core_rst_n falls, for each kind of transfer.
  task automatic core_bus_sweep();
    int resp;
    int kind;
    logic [31:0] rdata;
    longint base;
    longint after_release;
    int entry;
    bit more = 1;
    phase_name = "core reset, a transfer at each hclk edge";
    $display("reset_bus: %s", phase_name);
    for (int k = 1; more; k++) begin
      more = 0;
      for (int op = 0; op < 4; op++) begin
        bit write = (op % 2) == 0;
        entry = (op >= 2) ? 16 + (k % 16) : -1;
        // arm: the target holds a value that the reset must clear, the entry a known word
        if (entry < 0) bus_op(-1, 1, 32'h1000_0000 + k * 16 + op, resp, rdata, kind);
        else bus_op(entry, 1, 32'h2000_0000 + k * 16 + op, resp, rdata, kind);
        repeat (2) @(posedge hclk);
        base = u_ahb.edges;
        fork
          begin
            #(1.5 + $urandom_range(0, 1700) / 100.0);
            core_reset(CORE_RESET_CYCLES);
          end
          begin
            wait (u_ahb.edges >= base + k - 1);
            #1;
            u_ahb.start_now = 1;
            bus_op(entry, write, 32'h3000_0000 + k * 16 + op, resp, rdata, kind);
          end
        join
        trials++;
        after_release = u_ahb.last_address_edge - core_resets[$].release_edge;
        if (after_release < sweep_target_edges) more = 1;
        check_first_epoch();

        // read back once the slave accepts again: no write after the fall, reset values from the first access
        wait (u_ahb.edges >= core_resets[$].release_edge + accept_edge);
        bus_op(entry, 0, 0, resp, rdata, kind);
        if (entry >= 0) bus_op(-1, 0, 0, resp, rdata, kind);
      end
      if (k % 4 == 0 || !more)
        $display("reset_bus: hclk edge %0d after the fall done, %0d trials, %0d failures", k, trials, failures);
    end
  endtask

  // Step the fall across the hclk cycle before the address phase's end, in 1 ns steps, for the first
  // three edges after it, with a table write and a read of the target.
  task automatic core_fall_phase_sweep();
    int resp;
    int kind;
    logic [31:0] rdata;
    longint base;
    int entry;
    phase_name = "core reset, the fall stepped across an hclk cycle";
    $display("reset_bus: %s", phase_name);
    for (int k = 1; k <= 3; k++) begin
      for (int step = 0; step < 18; step++) begin
        for (int op = 0; op < 2; op++) begin
          entry = (op == 0) ? 112 + step % 16 : -1;
          if (entry < 0) bus_op(-1, 1, 32'h1800_0000 + k * 256 + step, resp, rdata, kind);
          else bus_op(entry, 1, 32'h2800_0000 + k * 256 + step, resp, rdata, kind);
          repeat (2) @(posedge hclk);
          base = u_ahb.edges;
          fork
            begin
              #(1.5 + step);
              core_reset(CORE_RESET_CYCLES);
            end
            begin
              wait (u_ahb.edges >= base + k - 1);
              #1;
              u_ahb.start_now = 1;
              bus_op(entry, op == 0, 32'h3800_0000 + k * 256 + step, resp, rdata, kind);
            end
          join
          trials++;
          check_first_epoch();
          wait (u_ahb.edges >= core_resets[$].release_edge + accept_edge);
          bus_op(entry, 0, 0, resp, rdata, kind);
        end
      end
      $display("reset_bus: fall stepped before hclk edge %0d, %0d trials, %0d failures", k, trials, failures);
    end
  endtask

  // Let core_rst_n fall in each core cycle of a transfer in progress, from its address phase until
  // after its response.
  task automatic core_in_progress_sweep();
    int resp;
    int kind;
    logic [31:0] rdata;
    longint base;
    int entry;
    bit more = 1;
    bit done;
    phase_name = "core reset during a transfer";
    $display("reset_bus: %s", phase_name);
    for (int m = 0; more; m++) begin
      more = 0;
      for (int op = 0; op < 4; op++) begin
        bit write = (op % 2) == 0;
        entry = (op >= 2) ? 32 + (m % 16) : -1;
        if (entry < 0) bus_op(-1, 1, 32'h4000_1000 + m * 16 + op, resp, rdata, kind);
        else bus_op(entry, 1, 32'h5000_0000 + m * 16 + op, resp, rdata, kind);
        repeat (2) @(posedge hclk);
        #1;
        base = u_ahb.edges;
        done = 0;
        fork
          begin
            u_ahb.start_now = 1;
            bus_op(entry, write, 32'h6000_0000 + m * 16 + op, resp, rdata, kind);
            done = 1;
          end
          begin
            // the address phase ends at edge base + 1
            wait (u_ahb.edges >= base + 1);
            #(m * PERIOD + 0.5 + $urandom_range(0, 100) / 100.0);
            if (!done) more = 1;
            core_reset(CORE_RESET_CYCLES);
          end
        join
        trials++;
        check_first_epoch();
        wait (u_ahb.edges >= core_resets[$].release_edge + accept_edge);
        bus_op(entry, 0, 0, resp, rdata, kind);
        if (entry >= 0) bus_op(-1, 0, 0, resp, rdata, kind);
      end
      if (m % 4 == 0 || !more)
        $display("reset_bus: fall %0d core cycles into the transfer done, %0d trials, %0d failures", m, trials, failures);
    end
  endtask

  // core_clk stopped low from before the fall until after the rise: the slave still refuses
  task automatic core_stopped_clock();
    int resp;
    int kind;
    logic [31:0] rdata;
    phase_name = "core reset with core_clk stopped";
    $display("reset_bus: %s", phase_name);
    for (int n = 0; n < 2; n++) begin
      bus_op(-1, 1, 32'h7000_0000 + n, resp, rdata, kind);
      bus_op(48 + n, 1, 32'h7100_0000 + n, resp, rdata, kind);
      @(posedge core_clk);
      #(PERIOD / 2.0 + 0.5);
      core_clock_on = 0;
      #(PERIOD * 2.0);
      fork
        begin
          core_reset_t r;
          core_rst_n = 0;
          core_in_reset = 1;
          core_falls++;
          epoch_known = 0;
          r.fall_edge = u_ahb.edges;
          r.released = 0;
          core_resets.push_back(r);
          target_before_fall = target_value;
          target_value = TARGET_RESET;
          target_others.delete();
          #(HCLK_PERIOD * 12.0);
        end
        begin
          #(HCLK_PERIOD * 0.5);
          bus_op(-1, 1, 32'h7200_0000 + n, resp, rdata, kind);
          bus_op(48 + n, 1, 32'h7300_0000 + n, resp, rdata, kind);
          bus_op(-1, 0, 0, resp, rdata, kind);
        end
      join
      core_rst_n = 1;
      core_in_reset = 0;
      core_rise_cycle = cycle;
      #(PERIOD * 2.0);
      core_clock_on = 1;
      repeat (3) @(posedge core_clk);
      core_resets[$].released = 1;
      core_resets[$].release_edge = u_ahb.edges;
      trials++;
      repeat (accept_edge + 1) @(posedge hclk);
      bus_op(-1, 0, 0, resp, rdata, kind);
      bus_op(48 + n, 0, 0, resp, rdata, kind);
      wait_epoch(0);
    end
  endtask

  // ------------------------------------------------------------------
  // core reset alone and in mid-traffic

  task automatic core_traffic();
    int length;
    phase_name = "core reset in mid-traffic";
    $display("reset_bus: %s", phase_name);
    for (int n = 0; n < (quick ? 2 : 4); n++) begin
      // ranging and calibration on, every pattern written, the table filled, traffic running
      set_control(32'h0000_0A03, 2, 256);
      write_patterns();
      fill_table();
      traffic_on = 1;
      case (n % 3)
        0: wait_epoch($urandom_range(100, 7000));
        1: @(posedge lb_adc_en);
        default: wait_epoch(8184 - 40 + $urandom_range(0, 30));
      endcase
      #($urandom_range(0, 1200) / 100.0);
      length = (n < 2) ? CORE_RESET_CYCLES : $urandom_range(CORE_RESET_CYCLES, 60);
      $display("reset_bus: core reset %0d at %.3f ns, %0d cycles, lb_adc_en %b, %0d transfers so far", n, $realtime, length,
               lb_adc_en, traffic_transfers);
      core_reset(length);
      check_first_epoch();
      repeat (30) @(posedge hclk);
      stop_traffic();
      trials++;
      check_reset_values($sformatf("core reset %0d", n));
      check_table($sformatf("core reset %0d", n));
      held.delete();
    end
  endtask

  // ------------------------------------------------------------------
  // hresetn: alone, mid-traffic, an access in the first cycle after it, and at each hclk cycle of a
  // transfer

  task automatic hresetn_tests();
    int resp;
    int kind;
    logic [31:0] rdata;
    longint base;
    int entry;
    phase_name = "hresetn in mid-traffic";
    $display("reset_bus: %s", phase_name);
    set_control(32'h0000_0A03, 2, 256);
    write_patterns();
    fill_table();
    for (int n = 0; n < (quick ? 2 : 6); n++) begin
      traffic_on = 1;
      repeat ($urandom_range(20, 400)) @(posedge hclk);
      hresetn_pulse(n < 3 ? HCLK_RESET_CYCLES : $urandom_range(HCLK_RESET_CYCLES, 20));
      repeat ($urandom_range(20, 100)) @(posedge hclk);
      stop_traffic();
      trials++;
      check_held($sformatf("hresetn %0d", n));
    end

    phase_name = "hresetn, a transfer in its first cycle";
    $display("reset_bus: %s", phase_name);
    for (int n = 0; n < 4; n++) begin
      entry = (n < 2) ? -1 : 64 + n;
      @(posedge hclk);
      #1;
      hresetn = 0;
      hresetn_low_edges.push_back(u_ahb.edges);
      repeat (HCLK_RESET_CYCLES) @(posedge hclk);
      #1;
      hresetn = 1;
      hresetn_high_edges.push_back(u_ahb.edges);
      u_ahb.start_now = 1;
      bus_op(entry, n % 2 == 0, 32'h8000_0000 + n, resp, rdata, kind);
      check(resp == OKAY && u_ahb.last_address_edge == hresetn_high_edges[$] + 1,
            $sformatf("first transfer after hresetn answered %s with its address phase %0d edges after the release",
                      resp_name(resp), u_ahb.last_address_edge - hresetn_high_edges[$]));
      bus_op(entry, 0, 0, resp, rdata, kind);
      trials++;
    end

    phase_name = "hresetn at each hclk cycle of a transfer";
    $display("reset_bus: %s", phase_name);
    for (int j = 0; j < 16; j++) begin
      for (int op = 0; op < 4; op++) begin
        entry = (op >= 2) ? 80 + j : -1;
        repeat (2) @(posedge hclk);
        #1;
        base = u_ahb.edges;
        fork
          begin
            u_ahb.start_now = 1;
            bus_op(entry, op % 2 == 0, 32'h9000_0000 + j * 16 + op, resp, rdata, kind);
          end
          begin
            wait (u_ahb.edges >= base + j);
            #1;
            hresetn = 0;
            hresetn_low_edges.push_back(u_ahb.edges);
            repeat (HCLK_RESET_CYCLES) @(posedge hclk);
            #1;
            hresetn = 1;
            hresetn_high_edges.push_back(u_ahb.edges);
          end
        join
        trials++;
        // the first transfer after the release is accepted and completed
        bus_op(entry, 0, 0, resp, rdata, kind);
        check(resp == OKAY, $sformatf("read after hresetn %0d cycles into a transfer answered %s", j, resp_name(resp)));
      end
    end
    check_held("after the hresetn sweep");
    check_table("after the hresetn sweep");
    check(epochs_seen > 0, "no epoch seen while hresetn was pulsed");
  endtask

  // ------------------------------------------------------------------
  // rx_rst_n and lb_rst_n

  function automatic logic [15:0] newest(input int channel);
    return RX_NEWEST + 16'(4 * channel);
  endfunction

  // Read the channel's newest record: VALID_RUN and the slot's VALID bit.
  task automatic read_record(input int channel, output int run, output bit slot_valid);
    logic [31:0] value;
    logic [31:0] slot;
    reg_read(newest(channel), value);
    run = value[8:4];
    reg_read(RX_SLOT + 16'(64 * channel) + 16'(4 * value[3:0]), slot);
    slot_valid = slot[3];
  endtask

  task automatic port_tests(input int channel);
    string port;
    int run;
    bit slot_valid;
    logic [31:0] value;
    logic [31:0] irq_status;
    int resp;
    int kind;
    logic [31:0] rdata;
    longint base;
    port = channel == RX ? "rx_rst_n" : "lb_rst_n";

    // ranging on the channel: receive epochs, or a calibration epoch every epoch
    phase_name = {port, " setup"};
    if (channel == RX) set_control(32'h0000_0A01, 0, 256);
    else set_control(32'h0000_0A02, 1, 256);
    write_patterns();
    fill_table();
    for (int e = 0; e < 4; e++) wait_epoch(0);
    wait_epoch(2000);
    read_record(channel, run, slot_valid);
    check(run >= 1 && slot_valid, $sformatf("no valid epoch on the channel before the test (VALID_RUN %0d)", run));
    $display("reset_bus: %s: channel running, VALID_RUN %0d", port, run);

    // a long reset shows the running flag low, and the read side restarts on its own
    phase_name = {port, " alone"};
    fork
      port_reset(channel, 3000.0);
      begin
        #1000;
        reg_read(STATUS, value);
        check(value[channel] === 1'b0, $sformatf("STATUS is 0x%08h during %s", value, port));
      end
    join
    repeat (200) @(posedge core_clk);
    reg_read(STATUS, value);
    check(value[channel] === 1'b1, $sformatf("STATUS is 0x%08h 200 cycles after %s rose", value, port));
    trials++;

    // at the minimum length in mid-traffic, then one epoch without a reset
    phase_name = {port, " in mid-traffic"};
    for (int n = 0; n < (quick ? 1 : 2); n++) begin
      wait_epoch(2000);
      reg_write(IRQ_STATUS, 32'h3F);
      traffic_on = 1;
      repeat ($urandom_range(300, 5500)) @(posedge core_clk);
      #($urandom_range(0, 1200) / 100.0);
      port_reset(channel, port_min_ns(channel));
      wait_epoch(2000);
      stop_traffic();
      read_record(channel, run, slot_valid);
      reg_read(IRQ_STATUS, irq_status);
      check(run == 0 && !slot_valid && irq_status[EPOCH_INVALID],
            $sformatf("epoch of %s recorded with VALID_RUN %0d, slot VALID %b, EPOCH_INVALID %b, expected invalid",
                      port, run, slot_valid, irq_status[EPOCH_INVALID]));
      reg_write(IRQ_STATUS, 32'h3F);
      wait_epoch(2000);
      read_record(channel, run, slot_valid);
      reg_read(IRQ_STATUS, irq_status);
      check(run == 1 && slot_valid && !irq_status[EPOCH_INVALID],
            $sformatf("epoch after %s recorded with VALID_RUN %0d, slot VALID %b, EPOCH_INVALID %b, expected valid",
                      port, run, slot_valid, irq_status[EPOCH_INVALID]));
      trials++;
      $display("reset_bus: %s %0d at the minimum length: %0d failures so far", port, n, failures);
    end

    // an access in the hclk cycle in which the reset ends
    phase_name = {port, ", a transfer in its first cycle"};
    for (int op = 0; op < 4; op++) begin
      repeat (3) @(posedge hclk);
      #($urandom_range(100, 1800) / 100.0);
      port_reset(channel, port_min_ns(channel));
      u_ahb.start_now = 1;
      bus_op(op < 2 ? -1 : 96 + op, op % 2 == 0, 32'hB000_0000 + op, resp, rdata, kind);
      check(resp == OKAY, $sformatf("transfer in the first cycle after %s answered %s", port, resp_name(resp)));
      bus_op(op < 2 ? -1 : 96 + op, 0, 0, resp, rdata, kind);
      trials++;
    end

    // the reset's edges at each hclk cycle of a transfer, which must go on unaffected
    phase_name = {port, " at each hclk cycle of a transfer"};
    for (int j = 0; j < 14; j++) begin
      repeat (2) @(posedge hclk);
      #1;
      base = u_ahb.edges;
      fork
        begin
          u_ahb.start_now = 1;
          bus_op(j % 2 == 0 ? -1 : j, j % 4 < 2, 32'hA000_0000 + j, resp, rdata, kind);
          check(resp == OKAY, $sformatf("transfer with %s falling %0d cycles in answered %s", port, j, resp_name(resp)));
        end
        begin
          wait (u_ahb.edges >= base + j);
          #($urandom_range(100, 1900) / 100.0);
          port_reset(channel, port_min_ns(channel));
        end
      join
      trials++;
    end
    repeat (100) @(posedge core_clk);
    reg_read(STATUS, value);
    check(value[channel] === 1'b1, $sformatf("STATUS is 0x%08h after the sweep of %s", value, port));
    check_held({"after ", port});
    check_table({"after ", port});

    // the loopback reset with lb_fclk stopped asserts at once and is released by the clock's edges
    if (channel == LB) begin
      phase_name = "lb_rst_n with lb_fclk stopped";
      wait_epoch(1000);
      u_lb_adc.stop();
      #100;
      port_reset(LB, 200.0);
      #200;
      u_lb_adc.start($realtime + 3.0);
      wait_epoch(0);
      reg_write(IRQ_STATUS, 32'h3F);
      wait_epoch(2000);
      read_record(LB, run, slot_valid);
      reg_read(STATUS, value);
      check(slot_valid && value[LB] === 1'b1,
            $sformatf("the epoch after a reset with lb_fclk stopped recorded with slot VALID %b, STATUS 0x%08h", slot_valid, value));
      trials++;
    end
  endtask

  // ------------------------------------------------------------------
  // every reset at its minimum length together, asserted and released in random orders

  task automatic together_tests();
    realtime offset[4];
    phase_name = "all four resets together";
    $display("reset_bus: %s", phase_name);
    for (int n = 0; n < (quick ? 2 : 4); n++) begin
      set_control(32'h0000_0A03, 2, 256);
      write_patterns();
      fill_table();
      traffic_on = 1;
      repeat ($urandom_range(100, 9000)) @(posedge core_clk);
      foreach (offset[r]) offset[r] = $urandom_range(0, 3000) / 100.0;
      $display("reset_bus: together %0d at %.3f ns: core, rx, lb and hresetn fall %.2f, %.2f, %.2f and %.2f ns later",
               n, $realtime, offset[0], offset[1], offset[2], offset[3]);
      fork
        begin
          #(offset[0]);
          core_reset(CORE_RESET_CYCLES);
        end
        begin
          #(offset[1]);
          port_reset(RX, port_min_ns(RX));
        end
        begin
          #(offset[2]);
          port_reset(LB, port_min_ns(LB));
        end
        begin
          #(offset[3]);
          hresetn = 0;
          hresetn_low_edges.push_back(u_ahb.edges);
          repeat (HCLK_RESET_CYCLES) @(posedge hclk);
          #1;
          hresetn = 1;
          hresetn_high_edges.push_back(u_ahb.edges);
        end
      join
      check_first_epoch();
      repeat (20) @(posedge hclk);
      stop_traffic();
      trials++;
      check_reset_values($sformatf("together %0d", n));
      check_table($sformatf("together %0d", n));
      held.delete();
    end

    // both buffers run again once they are enabled
    begin
      logic [31:0] value;
      set_control(32'h0000_0A03, 1, 256);
      wait_epoch(0);
      wait_epoch(500);
      reg_read(STATUS, value);
      check(value[1:0] === 2'b11, $sformatf("STATUS is 0x%08h with both channels on after the resets", value));
    end
  endtask

  // ------------------------------------------------------------------

  initial begin
    int seed;
    realtime started;
    int limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "core_bus";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("accept_edge=%d", accept_edge)) accept_edge = 4;
    if (!$value$plusargs("first_epoch=%d", first_epoch_expected)) first_epoch_expected = 3;
    if (accept_edge != 4 || first_epoch_expected != 3)
      $display("reset_bus: accepting from hclk edge %0d after the clocked reset's release, first epoch at core edge %0d, as the command line says",
               accept_edge, first_epoch_expected);
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 3000;
    quick = $test$plusargs("quick");
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    build_map();
    override_map();
    foreach (table_known[n]) table_known[n] = 0;
    $display("reset_bus: test %s, seed %0d%s", test_name, seed, quick ? ", quick" : "");

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the test did not finish in %0d us", limit_us));
      end
      begin
        power_on();
        repeat (accept_edge + 2) @(posedge hclk);
        check_reset_values("power on");
        case (test_name)
          "core_bus": begin
            core_bus_sweep();
            core_fall_phase_sweep();
            core_in_progress_sweep();
            core_stopped_clock();
          end
          "core": core_traffic();
          "hresetn": hresetn_tests();
          "rx": port_tests(RX);
          "lb": port_tests(LB);
          "together": together_tests();
          default: fail({"unknown test ", test_name});
        endcase
      end
    join_any
    disable fork;

    failures += u_ahb.errors;
    $display("reset_bus: responses by what the interface allows (OKAY/ERROR):");
    for (int c = 0; c < 4; c++)
      $display("reset_bus:   %s %0d/%0d", {class_name(c), ":"}, count_by_class[c][OKAY], count_by_class[c][ERROR]);
    if (refusal_waits_max > 0)
      $display("reset_bus: refused transfers ended %0d to %0d hclk edges after their address phase", refusal_waits_min, refusal_waits_max);
    $display("reset_bus: writes accepted %0d, refused %0d; bus protocol errors %0d", writes_accepted, writes_refused, u_ahb.errors);
    if (failures == 0)
      $display("RESET BUS PASS: %s, %0d trials, %0d checks", test_name, trials, checks);
    else
      $error("RESET BUS FAIL: %s, %0d failures in %0d trials, %0d checks", test_name, failures, trials, checks);
    $finish;
  end

endmodule
