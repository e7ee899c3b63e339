// Core reset at each phase of core_clk, with a gate closed or with traffic
`timescale 1ns / 1ps

module reset_phase_tb;

  localparam real PERIOD_NS = 12.218;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_LIMIT = 30000;
  localparam real CALIBRATION_NS = -PERIOD_NS / 2 + 0.109;

  // register offsets and windows
  localparam logic [15:0] CTRL = 16'h004, STATUS = 16'h008, IRQ_ENABLE = 16'h010, LB_LEAD = 16'h018, TEMP = 16'h028;
  localparam logic [15:0] RX_CARR_FREQ = 16'h040, RX_CODE_SEL = 16'h048, KF_Q_OFFSET = 16'h0E4;
  localparam logic [15:0] WIN_TX_TABLE = 16'h3000, WIN_RX_TABLE = 16'h3400;

  // responses seen by the master
  localparam int OKAY = 0, ERROR = 1;

  // receive signal and channel settings of the traffic sweep, and how long the receive buffer
  // runs before the reset
  localparam logic [31:0] TRAFFIC_CARRIER = 32'h0200_0000;
  localparam int TRAFFIC_CODE_SEL = 1;
  localparam int TRAFFIC_CYCLES = 64;
  localparam int TRAFFIC_POLLS = 32;

  // clocks, with lb_fclk stopped as outside calibration
  logic core_clk = 0;
  logic quiet_fclk = 0;
  logic lb_fclk = 0;
  logic hclk = 0;
  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #6.113 quiet_fclk = ~quiet_fclk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // receive port, quiet but for its clock except in the traffic sweep
  bit traffic = 0;
  longint sample_cycle = 0;
  wire       adc_fclk;
  wire [9:0] adc_i;
  wire [9:0] adc_q;
  wire       adc_ovr;
  always @(posedge core_clk) if (traffic) sample_cycle <= sample_cycle + 1;
  adc_source u_rx_adc (.cycle(sample_cycle), .fclk(adc_fclk), .i(adc_i), .q(adc_q), .ovr(adc_ovr));
  wire       rx_fclk = traffic ? adc_fclk : quiet_fclk;
  wire [9:0] rx_i = traffic ? adc_i : 10'd0;
  wire [9:0] rx_q = traffic ? adc_q : 10'd0;
  wire       rx_ovr = traffic ? adc_ovr : 1'b0;

  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic lb_rst_n = 0;
  logic hresetn = 0;

  wire        hsel;
  wire [15:0] haddr;
  wire [1:0]  htrans;
  wire        hwrite;
  wire [2:0]  hsize;
  wire [31:0] hwdata;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire        lb_adc_en;
  wire        mod_epoch;
  wire        mod_chip;
  wire [7:0]  scan_out;

  twtt dut (
    .rx_fclk(rx_fclk), .rx_rst_n(rx_rst_n), .rx_i(rx_i), .rx_q(rx_q), .rx_ovr(rx_ovr),
    .lb_fclk(lb_fclk), .lb_rst_n(lb_rst_n), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  ahb_master u_ahb (
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(hwdata), .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp)
  );

  // ranging gate, watched in every sweep because every sweep starts with it closed
  wire ranging_enable = dut.\u_ranging_gate.u_cell .GATE;

  // Measure the pulses of one gated net while a trial is watched. The net is named in the task's
  // event control, not connected to a port, so that the free-running clock costs nothing between
  // trials. Each task waits on its net alone, because tasks that also wait on one shared signal
  // slow every edge, and it ends at its first edge after its window.
`define WATCH_PIN(INDEX, PIN, HIGH_NS, LOW_NS, NAME) \
  task automatic watch_``INDEX(); \
    int window = watch_window; \
    realtime rose; \
    realtime fell; \
    bit risen = 0; \
    bit fallen = 0; \
    forever begin \
      @(PIN); \
      if (!watching || watch_window != window) break; \
      if (PIN === 1'b1) begin \
        if (fallen) take_pulse(INDEX, NAME, 0, $realtime - fell, LOW_NS); \
        rose = $realtime; \
        risen = 1; \
      end else if (PIN === 1'b0) begin \
        if (risen) take_pulse(INDEX, NAME, 1, $realtime - rose, HIGH_NS); \
        fell = $realtime; \
        fallen = 1; \
      end else begin \
        take_unknown(NAME); \
      end \
    end \
  endtask

  // Check one gate's enable against its setup and hold at every rising edge of its clock pin. A
  // change is judged at the edge that follows it, or at once if an edge lies within the hold window
  // before it. A negative hold ends the window before the edge. Changes between trials are judged
  // too, as the simulator's own checks run for the whole run.
`define WATCH_WINDOW(INDEX, CLK, ENABLE, NAME, SETUP_RISE, HOLD_RISE, SETUP_FALL, HOLD_FALL) \
  realtime window_edge_``INDEX = -1.0; \
  realtime window_changes_``INDEX[$]; \
  bit window_rises_``INDEX[$]; \
  always @(ENABLE) begin \
    if (ENABLE === 1'b0 || ENABLE === 1'b1) begin \
      if (window_edge_``INDEX >= 0.0) \
        window_check(INDEX, NAME, window_edge_``INDEX, $realtime, ENABLE, SETUP_RISE, HOLD_RISE, SETUP_FALL, HOLD_FALL); \
      window_changes_``INDEX.push_back($realtime); \
      window_rises_``INDEX.push_back(ENABLE); \
    end else if (watching) begin \
      take_unknown({NAME, "/GATE"}); \
    end \
  end \
  always @(posedge CLK) begin \
    foreach (window_changes_``INDEX[i]) \
      window_check(INDEX, NAME, $realtime, window_changes_``INDEX[i], window_rises_``INDEX[i], \
                   SETUP_RISE, HOLD_RISE, SETUP_FALL, HOLD_FALL); \
    window_changes_``INDEX.delete(); \
    window_rises_``INDEX.delete(); \
    window_edge_``INDEX = $realtime; \
  end

  // gate under test, its watched pins, the watched enables and the registers with a reset value
  bit watching = 0;
  int watch_window = 0;
`include "reset_phase_probes.svh"

  // sweep and findings
  string mode = "ranging";
  string corner = "";
  real offset_ns = 0.0;
  int trial = -1;
  int trials_run = 0;
  int failures = 0;
  realtime trial_asserted_at = -1.0;
  int asserted_trial = -1;

  int trial_short_nets;
  int trial_short_sinks;
  int trial_window;
  int trial_registers_off;
  int trial_words_changed;
  int trial_unknown;
  real trial_out_high;

  int total_short_nets = 0;
  int total_short_sinks = 0;
  int total_window = 0;
  int total_registers_off = 0;
  int total_words_changed = 0;
  int total_unknown = 0;
  int window_trials = 0;
  int windows_between = 0;
  int gate_windows[WINDOW_GATES];

  // table write cut by the reset, in the traffic sweep
  int trial_write_faults;
  int write_table;
  int write_entry;
  logic [31:0] write_old;
  logic [31:0] write_new;
  int write_resp;
  int write_span = 1;
  bit write_pending = 0;
  bit write_armed = 0;
  bit write_in_data = 0;
  realtime write_address_at = -1.0;
  int total_write_faults = 0;
  int writes_okay = 0;
  int writes_error_kept = 0;
  int writes_error_written = 0;

  // settle sweeps, which force the synchronizer register's resolution at the edge whose timing
  // check its falling D violates, and check the edge of the clocked reset and the first epoch
  localparam int SETTLE_TRIALS = 12;
  localparam int EPOCH_EDGE = 3;
  bit settle_sweep = 0;
  bit settle_value = 0;
  real settle_delay = -1.0;
  realtime settle_fell_at = -1.0;
  realtime settle_edge_at = -1.0;
  realtime settle_forced_edge = -1.0;
  bit settle_judged = 0;
  int clocked_edge = -1;
  int trial_unforced;
  int trial_clocked_wrong;
  int trial_epoch_wrong;
  int total_unforced = 0;
  int total_clocked_wrong = 0;
  int total_epoch_wrong = 0;
  int forced_trials = 0;
  int clocked_edges[int];

  real net_high[string];
  real net_high_offset[string];
  real net_low[string];
  real net_low_offset[string];
  int short_sink_count[string];
  real short_sink_offset[string];
  int off_register_count[string];

  // Record one pulse of a gated net. Every pulse under the net's limit is a finding, and so is each
  // clock pin on the net whose own limit the pulse misses.
  function automatic void short_pin(input string name, input bit short);
    if (!short) return;
    trial_short_sinks++;
    if (!short_sink_count.exists(name)) short_sink_offset[name] = offset_ns;
    short_sink_count[name]++;
  endfunction

  function automatic void take_pulse(input int net, input string name, input bit high, input real width, input real limit);
    if (high) begin
      if (!net_high.exists(name) || width < net_high[name]) begin
        net_high[name] = width;
        net_high_offset[name] = offset_ns;
      end
      if (name == {GATE_NAME, "/GCLK"} && width < trial_out_high) trial_out_high = width;
    end else if (!net_low.exists(name) || width < net_low[name]) begin
      net_low[name] = width;
      net_low_offset[name] = offset_ns;
    end
    if (width < limit) begin
      trial_short_nets++;
      short_pins(net, high, width);
      if (trial_short_nets <= 4)
        $display("reset phase: %s offset %.3f ns: %s pulse of %.3f ns on the net of %s, limit %.3f ns",
                 GATE_NAME, offset_ns, high ? "high" : "low", width, name, limit);
    end
  endfunction

  function automatic void take_unknown(input string name);
    trial_unknown++;
    if (trial_unknown <= 4)
      $display("reset phase: %s offset %.3f ns: unknown level on %s", GATE_NAME, offset_ns, name);
  endfunction

  function automatic void register_off(input string name, input logic want, input logic got);
    trial_registers_off++;
    off_register_count[name]++;
    if (trial_registers_off <= 8)
      $display("reset phase: %s offset %.3f ns: %s is %b after reset, reset value %b", GATE_NAME, offset_ns, name, got, want);
  endfunction

  // Name the clock edge of a window by its count from the assertion of core_rst_n, the first edge
  // after it being edge 1.
  function automatic string edge_name(input real edge_at);
    if (trial_asserted_at < 0.0)
      return $sformatf("the edge at %.3f ns", edge_at);
    if (edge_at < trial_asserted_at)
      return $sformatf("the edge before the assertion (%.3f ns)", edge_at - trial_asserted_at);
    return $sformatf("edge %0d after the assertion (+%.3f ns)", int'($floor((edge_at - trial_asserted_at) / PERIOD_NS)) + 1,
                     edge_at - trial_asserted_at);
  endfunction

  function automatic void window_check(input int gate, input string name, input real edge_at, input real change_at,
                                       input bit rise, input real setup_rise, input real hold_rise,
                                       input real setup_fall, input real hold_fall);
    real lead = edge_at - change_at;
    real setup = rise ? setup_rise : setup_fall;
    real hold = rise ? hold_rise : hold_fall;
    if (!(lead < setup && lead > -hold)) return;
    gate_windows[gate]++;
    if (watching) begin
      trial_window++;
      $display("RESET PHASE WINDOW TRIAL: sweep %s, corner %s, trial %0d, offset %.3f ns, %s, %s, enable %s, lead %.3f ns, window %.3f to %.3f ns",
               mode, corner, trial, offset_ns, name, edge_name(edge_at), rise ? "rise" : "fall", lead, setup, -hold);
    end else begin
      windows_between++;
      $display("RESET PHASE WINDOW BETWEEN TRIALS: sweep %s, corner %s, %s, %s, %s, enable %s, lead %.3f ns, window %.3f to %.3f ns",
               mode, corner, asserted_trial < 0 ? "before the first assertion" : $sformatf("after the assertion of trial %0d", asserted_trial),
               name, edge_name(edge_at), rise ? "rise" : "fall", lead, setup, -hold);
    end
  endfunction

  // time from the assertion of core_rst_n to the first change of the enable, in the first trial
  real enable_delay = -1.0;
  realtime asserted_at = -1.0;

  always @(gate_enable) begin
    if (trial == 0 && asserted_at >= 0.0 && enable_delay < 0.0 && $realtime - asserted_at < PERIOD_NS / 2)
      enable_delay = $realtime - asserted_at;
  end

  // Judge the register's falling D against its setup and hold as the simulator does, by the lead
  // of the edge over the change.
  function automatic bit settle_in_window(input real lead);
    return lead < SETTLE_SETUP_NS && lead > -SETTLE_HOLD_NS;
  endfunction

  // Hold the register's output at the forced value from the violating edge until the next edge's
  // clock to Q, after which the register holds its D (stage2, low) in either case. A forced high
  // starts at the edge, while the output still holds its old high. A forced low starts at the
  // edge's clock to Q, as an ordinary fall would.
  task automatic settle_hold(input realtime edge_at, input bit value);
    realtime from = edge_at + (value ? 0.0 : SETTLE_FALL_NS);
    if (from > $realtime) #(from - $realtime);
    settle_force(value);
    @(posedge settle_clk);
    #(SETTLE_FALL_NS);
    settle_release();
  endtask

  task automatic settle_resolve(input realtime edge_at, input real lead);
    settle_forced_edge = edge_at;
    $display("reset phase: %s offset %.3f ns: %s D fell %.3f ns before %s, inside its window %.3f to %.3f ns, resolved %s",
             GATE_NAME, offset_ns, SETTLE_NAME, lead, edge_name(edge_at), SETTLE_SETUP_NS, -SETTLE_HOLD_NS, settle_value ? "high" : "low");
    fork
      settle_hold(edge_at, settle_value);
    join_none
  endtask

  // a change after an edge, inside its hold
  always @(negedge settle_d) begin
    if (settle_sweep && watching && settle_fell_at < 0.0) begin
      settle_fell_at = $realtime;
      if (trial == 0 && settle_delay < 0.0) settle_delay = $realtime - trial_asserted_at;
      if (settle_edge_at >= 0.0 && settle_in_window(settle_edge_at - $realtime)) begin
        settle_judged = 1;
        settle_resolve(settle_edge_at, settle_edge_at - $realtime);
      end
    end
  end

  // a change before an edge, inside its setup
  always @(posedge settle_clk) begin
    if (settle_sweep && watching) begin
      settle_edge_at = $realtime;
      if (settle_fell_at >= 0.0 && !settle_judged) begin
        settle_judged = 1;
        if (settle_in_window($realtime - settle_fell_at)) settle_resolve($realtime, $realtime - settle_fell_at);
      end
    end
  end

  // Count the clocked reset's assertion in edges from the violating one, by time, as its register
  // shares the settle register's clock leaf.
  always @(negedge clocked_q) begin
    if (settle_sweep && watching && settle_forced_edge >= 0.0 && clocked_edge < 0)
      clocked_edge = int'($floor(($realtime - settle_forced_edge) / PERIOD_NS + 0.5));
  end

  // Sample mod_epoch late in each core cycle after the release. The first epoch must start in the
  // third.
  task automatic check_first_epoch();
    int first = -1;
    for (int k = 1; k <= EPOCH_EDGE + 3; k++) begin
      @(posedge core_clk);
      #(PERIOD_NS - 0.3);
      if (mod_epoch === 1'b1 && first < 0) first = k;
    end
    if (first != EPOCH_EDGE) begin
      trial_epoch_wrong++;
      $display("reset phase: %s offset %.3f ns: first epoch in core cycle %0d after the release, expected %0d",
               GATE_NAME, offset_ns, first, EPOCH_EDGE);
    end
  endtask

  // Judge a settle trial: its D fell inside the window, and the clocked reset fell at the second
  // edge after the violating one if forced high, or at the first if forced low.
  task automatic judge_settle();
    int expected = settle_value ? 2 : 1;
    if (trial == 0) return;
    if (settle_forced_edge < 0.0) begin
      trial_unforced++;
      $display("reset phase: %s offset %.3f ns: %s D fell outside its window, nothing forced", GATE_NAME, offset_ns, SETTLE_NAME);
      return;
    end
    forced_trials++;
    clocked_edges[clocked_edge]++;
    if (clocked_edge != expected) begin
      trial_clocked_wrong++;
      $display("reset phase: %s offset %.3f ns: %s fell at edge %0d after the violating edge, expected %0d",
               GATE_NAME, offset_ns, CLOCKED_NAME, clocked_edge, expected);
    end
  endtask

  // macro contents
  logic [31:0] history_words[4][512];
  logic [31:0] table_words[2][256];

  function automatic logic [31:0] pattern(input int macro, input int address);
    logic [31:0] word;
    word = 32'h9e37_79b9 * (macro * 1024 + address + 1);
    return word ^ (word >> 13) ^ 32'h5a5a_0000;
  endfunction

  // Put a known word in every address of the six macros before the run.
  task automatic load_macros();
    for (int a = 0; a < 512; a++) begin
      dut.\u_hist.u_hist_rx0.u_sram .mem[a] = pattern(0, a);
      dut.\u_hist.u_hist_rx1.u_sram .mem[a] = pattern(1, a);
      dut.\u_hist.u_hist_lb0.u_sram .mem[a] = pattern(2, a);
      dut.\u_hist.u_hist_lb1.u_sram .mem[a] = pattern(3, a);
    end
    for (int a = 0; a < 256; a++) begin
      dut.\u_hist.u_tab_rx.u_sram .mem[a] = pattern(4, a);
      dut.\u_hist.u_tab_tx.u_sram .mem[a] = pattern(5, a);
    end
  endtask

  task automatic take_macros();
    for (int a = 0; a < 512; a++) begin
      history_words[0][a] = dut.\u_hist.u_hist_rx0.u_sram .mem[a];
      history_words[1][a] = dut.\u_hist.u_hist_rx1.u_sram .mem[a];
      history_words[2][a] = dut.\u_hist.u_hist_lb0.u_sram .mem[a];
      history_words[3][a] = dut.\u_hist.u_hist_lb1.u_sram .mem[a];
    end
    for (int a = 0; a < 256; a++) begin
      table_words[0][a] = dut.\u_hist.u_tab_rx.u_sram .mem[a];
      table_words[1][a] = dut.\u_hist.u_tab_tx.u_sram .mem[a];
    end
  endtask

  function automatic void word_changed(input string macro, input int address, input logic [31:0] old_word, input logic [31:0] new_word);
    trial_words_changed++;
    if (trial_words_changed <= 8)
      $display("reset phase: %s offset %.3f ns: %s word %0d changed from %h to %h", GATE_NAME, offset_ns, macro, address, old_word, new_word);
  endfunction

  task automatic compare_macros();
    for (int a = 0; a < 512; a++) begin
      if (dut.\u_hist.u_hist_rx0.u_sram .mem[a] !== history_words[0][a]) word_changed("u_hist.u_hist_rx0", a, history_words[0][a], dut.\u_hist.u_hist_rx0.u_sram .mem[a]);
      if (dut.\u_hist.u_hist_rx1.u_sram .mem[a] !== history_words[1][a]) word_changed("u_hist.u_hist_rx1", a, history_words[1][a], dut.\u_hist.u_hist_rx1.u_sram .mem[a]);
      if (dut.\u_hist.u_hist_lb0.u_sram .mem[a] !== history_words[2][a]) word_changed("u_hist.u_hist_lb0", a, history_words[2][a], dut.\u_hist.u_hist_lb0.u_sram .mem[a]);
      if (dut.\u_hist.u_hist_lb1.u_sram .mem[a] !== history_words[3][a]) word_changed("u_hist.u_hist_lb1", a, history_words[3][a], dut.\u_hist.u_hist_lb1.u_sram .mem[a]);
    end
    for (int a = 0; a < 256; a++) begin
      if (dut.\u_hist.u_tab_rx.u_sram .mem[a] !== table_words[0][a]) word_changed("u_hist.u_tab_rx", a, table_words[0][a], dut.\u_hist.u_tab_rx.u_sram .mem[a]);
      if (dut.\u_hist.u_tab_tx.u_sram .mem[a] !== table_words[1][a]) word_changed("u_hist.u_tab_tx", a, table_words[1][a], dut.\u_hist.u_tab_tx.u_sram .mem[a]);
    end
  endtask

  task automatic stop_run(input string why);
    $display("reset phase: %s: %s", GATE_NAME, why);
    $display("RESET PHASE FAIL: %s %s, the run did not finish", GATE_NAME, corner);
    $finish;
  endtask

  // Wait until the ranging gate's enable has been low at the port edge for 16 edges in a row.
  task automatic settle();
    int quiet = 0;
    int waited = 0;
    while (quiet < 16) begin
      @(posedge core_clk);
      waited++;
      quiet = (ranging_enable === 1'b0) ? quiet + 1 : 0;
      if (waited > SETTLE_LIMIT)
        stop_run($sformatf("the ranging gate stayed open for %0d cycles before trial %0d", SETTLE_LIMIT, trial));
    end
  endtask

  // Give the register file values other than its reset values, without opening the ranging gate.
  task automatic write_registers();
    logic [31:0] data;
    int resp;
    u_ahb.access(TEMP, 1, 32'(trial * 97 + 5), 3'd2, data, resp);
    u_ahb.access(LB_LEAD, 1, 32'(300 + trial), 3'd2, data, resp);
    u_ahb.access(IRQ_ENABLE, 1, 32'h0000_0005, 3'd2, data, resp);
    u_ahb.access(KF_Q_OFFSET, 1, 32'h0001_2345 + trial, 3'd2, data, resp);
    if (resp != 0)
      stop_run($sformatf("register write before trial %0d answered %0d", trial, resp));
  endtask

  // Pick the port edge whose arrival at the gate is the reference of the trial, three or more edges
  // ahead of the port edge at which this task returns.
  task automatic pick_edge(output int ahead);
    int quiet = 0;
    int waited = 0;
    if (traffic) begin
      // The cut write starts up to twelve hclk cycles ahead of the reset.
      @(posedge core_clk);
      ahead = 24;
    end else if (mode == "count_open" || mode == "count_closed") begin
      // The count gate opens in one cycle of four. Its enable is high at the port edge before the
      // edge that opens it.
      do begin
        @(posedge core_clk);
        waited++;
      end while (gate_enable !== 1'b1 && waited < 16);
      ahead = (mode == "count_open") ? 4 : 3;
    end else begin
      while (quiet < 8 && waited < SETTLE_LIMIT) begin
        @(posedge core_clk);
        waited++;
        quiet = (gate_enable === 1'b0) ? quiet + 1 : 0;
      end
      ahead = 3;
    end
    if (waited >= SETTLE_LIMIT || ((mode == "count_open" || mode == "count_closed") && waited >= 16))
      stop_run($sformatf("no edge of the wanted kind before trial %0d", trial));
  endtask

  // Program the receive channel and ranging through the bus, and run until the receive buffer
  // reports that it runs.
  task automatic start_traffic();
    logic [31:0] data;
    int resp;
    int polls = 0;
    repeat (8) @(posedge hclk);
    write_registers();
    u_ahb.access(RX_CARR_FREQ, 1, TRAFFIC_CARRIER, 3'd2, data, resp);
    u_ahb.access(RX_CODE_SEL, 1, TRAFFIC_CODE_SEL, 3'd2, data, resp);
    u_ahb.access(CTRL, 1, 32'h0000_0A01, 3'd2, data, resp);
    if (resp != OKAY)
      stop_run($sformatf("CTRL write before trial %0d answered %0d", trial, resp));
    do begin
      u_ahb.access(STATUS, 0, 0, 3'd2, data, resp);
      polls++;
    end while (data[0] !== 1'b1 && polls < TRAFFIC_POLLS);
    if (data[0] !== 1'b1)
      stop_run($sformatf("STATUS.RX_RUNNING still low after %0d reads before trial %0d", polls, trial));
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    if (ranging_enable !== 1'b1)
      stop_run($sformatf("the ranging gate is closed with ranging on before trial %0d", trial));
  endtask

  // Time a few table writes that keep each word, so that the cut writes' address phases can end in
  // every cycle of the shortest data phase before the reset.
  task automatic time_writes();
    logic [31:0] data;
    int resp;
    int most = 0;
    repeat (8) @(posedge hclk);
    write_span = 1 << 30;
    for (int n = 0; n < 8; n++) begin
      u_ahb.access(WIN_TX_TABLE + 16'(4 * n), 1, dut.\u_hist.u_tab_tx.u_sram .mem[n], 3'd2, data, resp);
      if (resp != OKAY)
        stop_run($sformatf("table write %0d before the trials answered %0d", n, resp));
      if (u_ahb.last_wait_states < write_span) write_span = u_ahb.last_wait_states;
      if (u_ahb.last_wait_states > most) most = u_ahb.last_wait_states;
    end
    $display("reset phase: table writes take %0d to %0d wait states, so cut writes end their address phase 1 to %0d hclk edges before the reset",
             write_span, most, write_span);
  endtask

  // Follow the table write's address and data phases at each hclk edge.
  always @(posedge hclk) begin
    if (write_in_data && hreadyout === 1'b1)
      write_in_data = 0;
    if (write_armed && hsel && htrans[1] && hwrite && hreadyout === 1'b1) begin
      write_armed = 0;
      write_in_data = 1;
      write_address_at = $realtime;
    end
  end

  // Start a table write whose address phase ends lead hclk edges before the reset, and take its
  // response.
  task automatic cut_write(input realtime assert_at, input int lead);
    logic [31:0] data;
    realtime address_end;
    address_end = HCLK_PERIOD_NS / 2 + HCLK_PERIOD_NS * ($floor((assert_at - HCLK_PERIOD_NS / 2) / HCLK_PERIOD_NS) - lead + 1);
    if (address_end - 1.5 * HCLK_PERIOD_NS < $realtime)
      stop_run($sformatf("the write of trial %0d would start in the past", trial));
    #(address_end - 1.5 * HCLK_PERIOD_NS - $realtime);
    write_table = trial % 2;
    write_entry = (trial * 37 + 11) % 256;
    write_old = write_table ? dut.\u_hist.u_tab_tx.u_sram .mem[write_entry] : dut.\u_hist.u_tab_rx.u_sram .mem[write_entry];
    write_new = ~write_old;
    write_pending = 1;
    write_armed = 1;
    u_ahb.access((write_table ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * write_entry), 1, write_new, 3'd2, data, write_resp);
    write_pending = 0;
  endtask

  // Judge the cut write by its response. OKAY means that the word was written. ERROR allows the old
  // word or the new one, as the core may have taken the write before the slave saw the reset.
  task automatic judge_write();
    string macro = write_table ? "u_hist.u_tab_tx" : "u_hist.u_tab_rx";
    logic [31:0] word = write_table ? dut.\u_hist.u_tab_tx.u_sram .mem[write_entry] : dut.\u_hist.u_tab_rx.u_sram .mem[write_entry];
    string outcome;
    if (write_pending) begin
      trial_write_faults++;
      outcome = "no response";
    end else if (write_resp == OKAY) begin
      writes_okay++;
      table_words[write_table][write_entry] = write_new;
      outcome = "OKAY";
    end else if (write_resp == ERROR) begin
      if (word === write_new) begin
        writes_error_written++;
        table_words[write_table][write_entry] = write_new;
        outcome = "ERROR, word written";
      end else begin
        writes_error_kept++;
        outcome = "ERROR, word kept";
      end
    end else begin
      trial_write_faults++;
      outcome = $sformatf("response %0d", write_resp);
    end
    $display("reset phase: %s offset %.3f ns: %s word %0d write, address phase %.3f ns before the reset, %s",
             GATE_NAME, offset_ns, macro, write_entry, trial_asserted_at - write_address_at, outcome);
  endtask

  task automatic run_trial(input real offset);
    int ahead;
    realtime latency;
    realtime assert_at;
    realtime port_edge;
    trial++;
    offset_ns = offset;
    trial_short_nets = 0;
    trial_short_sinks = 0;
    trial_window = 0;
    trial_registers_off = 0;
    trial_words_changed = 0;
    trial_unknown = 0;
    trial_write_faults = 0;
    trial_out_high = 1.0e9;
    trial_unforced = 0;
    trial_clocked_wrong = 0;
    trial_epoch_wrong = 0;
    settle_fell_at = -1.0;
    settle_edge_at = -1.0;
    settle_forced_edge = -1.0;
    settle_judged = 0;
    clocked_edge = -1;

    // settle, write the registers and settle again, or start the traffic
    if (traffic) begin
      start_traffic();
    end else begin
      settle();
      write_registers();
      settle();
    end

    // measure the clock arrival at the gate, or at the settle register with its D's delay taken off
    @(posedge core_clk);
    port_edge = $realtime;
    if (settle_sweep) begin
      @(posedge settle_clk);
      latency = $realtime - port_edge - (settle_delay > 0.0 ? settle_delay : 0.0);
    end else begin
      @(posedge gate_clk);
      latency = $realtime - port_edge;
    end

    // assert core reset at the offset from the chosen edge's arrival at the gate
    pick_edge(ahead);
    port_edge = $realtime;
    take_macros();
    assert_at = port_edge + ahead * PERIOD_NS + latency + offset;
    if (assert_at - $realtime < 2 * PERIOD_NS)
      stop_run($sformatf("trial %0d would start in the past", trial));
    if (traffic)
      fork
        cut_write(assert_at, 1 + trial % write_span);
      join_none
    #(assert_at - $realtime - 2 * PERIOD_NS);
    watching = 1;
    watch_window++;
    start_watch();
    #(assert_at - $realtime);
    core_rst_n = 0;
    asserted_at = $realtime;
    trial_asserted_at = $realtime;
    asserted_trial = trial;
    if (traffic && !write_in_data) begin
      trial_write_faults++;
      $display("reset phase: %s offset %.3f ns: the table write was not in its data phase when core_rst_n fell", GATE_NAME, offset_ns);
    end

    // hold the reset for its minimum length and check every register and word before the release
    repeat (RESET_CYCLES) @(posedge core_clk);
    #5.0;
    check_registers();
    if (traffic) judge_write();
    compare_macros();
    core_rst_n = 1;
    asserted_at = -1.0;
    if (settle_sweep) begin
      check_first_epoch();
      judge_settle();
    end else begin
      repeat (4) @(posedge core_clk);
    end
    watching = 0;

    trials_run++;
    total_short_nets += trial_short_nets;
    total_short_sinks += trial_short_sinks;
    total_window += trial_window;
    total_registers_off += trial_registers_off;
    total_words_changed += trial_words_changed;
    total_unknown += trial_unknown;
    total_write_faults += trial_write_faults;
    total_unforced += trial_unforced;
    total_clocked_wrong += trial_clocked_wrong;
    total_epoch_wrong += trial_epoch_wrong;
    if (trial_window != 0) window_trials++;
    $display("trial %0d offset %.3f ns: %s %.3f ns, shortest high pulse at the gate %s, short on nets %0d, short at clock pins %0d, enable in window %0d, registers off %0d, words changed %0d, unknown %0d%s%s",
             trial, offset, settle_sweep ? "settle clock latency less its D delay" : "gate clock latency", latency, trial_out_high < 1.0e8 ? $sformatf("%.3f ns", trial_out_high) : "none",
             trial_short_nets, trial_short_sinks, trial_window, trial_registers_off, trial_words_changed, trial_unknown,
             traffic ? $sformatf(", write faults %0d", trial_write_faults) : "",
             settle_sweep ? $sformatf(", clocked reset at edge %0d after the violating edge, epoch faults %0d", clocked_edge, trial_epoch_wrong) : "");
  endtask

  // Print the figures of the sweep, with each gated net's shortest pulses in a table of their own.
  task automatic summary(input string table_file);
    int file;
    string shortest_net = "";
    int listed = 0;
    file = $fopen(table_file, "w");
    $fdisplay(file, "net\tshortest_high_ns\toffset_ns\tshortest_low_ns\toffset_ns");
    foreach (net_high[name]) begin
      $fdisplay(file, "%s\t%.3f\t%.3f\t%.3f\t%.3f", name, net_high[name], net_high_offset[name],
                net_low.exists(name) ? net_low[name] : 0.0, net_low.exists(name) ? net_low_offset[name] : 0.0);
      if (shortest_net == "" || net_high[name] < net_high[shortest_net]) shortest_net = name;
    end
    $fclose(file);

    $display("SUMMARY %s %s: trials %0d", GATE_NAME, corner, trials_run);
    $display("SUMMARY %s %s: watched %0d gated nets driving %0d clock pins (%0d with a width check), checked %0d of %0d flops against their reset values",
             GATE_NAME, corner, WATCHED_NETS, WATCHED_SINKS, JUDGED_SINKS, CHECKED_REGISTERS, NETLIST_FLOPS);
    if (net_high.exists({GATE_NAME, "/GCLK"}))
      $display("SUMMARY %s %s: shortest high pulse at the gate output %.3f ns (offset %.3f ns)",
               GATE_NAME, corner, net_high[{GATE_NAME, "/GCLK"}], net_high_offset[{GATE_NAME, "/GCLK"}]);
    else
      $display("SUMMARY %s %s: no complete high pulse at the gate output", GATE_NAME, corner);
    if (shortest_net != "")
      $display("SUMMARY %s %s: shortest high pulse on the gated nets %.3f ns at %s (offset %.3f ns), limit %.3f ns",
               GATE_NAME, corner, net_high[shortest_net], shortest_net, net_high_offset[shortest_net], 0.0 + GATE_NET_LIMIT_NS);
    $display("SUMMARY %s %s: short pulses on gated nets %0d, at clock pins %0d on %0d registers",
             GATE_NAME, corner, total_short_nets, total_short_sinks, short_sink_count.num());
    foreach (short_sink_count[name]) begin
      if (listed++ < 20)
        $display("SUMMARY %s %s: short pulse at %s (%0d, first at offset %.3f ns)", GATE_NAME, corner, name, short_sink_count[name], short_sink_offset[name]);
    end
    $display("SUMMARY %s %s: enable changes inside the setup and hold window %0d in %0d trials, %0d between trials", GATE_NAME, corner,
             total_window, window_trials, windows_between);
    foreach (gate_windows[g])
      $display("SUMMARY %s %s: enable changes inside the window at %s %0d", GATE_NAME, corner, WINDOW_GATE_NAMES[g], gate_windows[g]);
    $display("SUMMARY %s %s: registers not at their reset value %0d in all trials, on %0d registers", GATE_NAME, corner,
             total_registers_off, off_register_count.num());
    $display("SUMMARY %s %s: macro words changed %0d", GATE_NAME, corner, total_words_changed);
    $display("SUMMARY %s %s: unknown levels on watched pins %0d", GATE_NAME, corner, total_unknown);
    if (traffic)
      $display("SUMMARY %s %s: table writes cut by the reset: OKAY and written %0d, ERROR and kept %0d, ERROR and written %0d, faults %0d",
               GATE_NAME, corner, writes_okay, writes_error_kept, writes_error_written, total_write_faults);
    $display("SUMMARY %s %s: bus protocol errors %0d", GATE_NAME, corner, u_ahb.errors);
    if (settle_sweep) begin
      $display("SUMMARY %s %s: %s resolved %s at its violating edge in %0d trials, D outside its window in %0d",
               GATE_NAME, corner, SETTLE_NAME, settle_value ? "high" : "low", forced_trials, total_unforced);
      foreach (clocked_edges[k])
        $display("SUMMARY %s %s: %s fell at edge %0d after the violating edge in %0d trials", GATE_NAME, corner, CLOCKED_NAME, k, clocked_edges[k]);
      $display("SUMMARY %s %s: clocked reset at the wrong edge %0d, first epoch at the wrong edge %0d", GATE_NAME, corner,
               total_clocked_wrong, total_epoch_wrong);
    end
  endtask

  initial begin
    real fine_ns = 0.5;
    real fine_step_ns = 0.010;
    real coarse_step_ns = 0.250;
    real offsets[$];
    real o;
    real aim;
    string table_file = "nets.txt";
    int trial_limit = 0;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("table=%s", table_file));
    void'($value$plusargs("trials=%d", trial_limit));
    if (mode != "ranging" && mode != "event" && mode != "count_open" && mode != "count_closed" && mode != "traffic"
        && mode != "settle_high" && mode != "settle_low")
      stop_run($sformatf("unknown mode %s", mode));
    traffic = mode == "traffic";
    settle_sweep = mode == "settle_high" || mode == "settle_low";
    settle_value = mode == "settle_high";

    // Stop a run that outlasts its trials, so that a hung trial fails instead of running on.
    fork
      begin
        #(1.0 * 400 * SETTLE_LIMIT * PERIOD_NS);
        stop_run("the run outlasted its trials");
      end
    join_none

    // power on, with the receive ADC on core_clk's period 4 ns behind it in the traffic sweep
    load_macros();
    if (traffic) begin
      u_rx_adc.set_signal('{sel: TRAFFIC_CODE_SEL, delay: 5, frac: 1, freq: TRAFFIC_CARRIER, phase: 32'h4000_0000,
                            amp: 200, seed: 16'hACE1});
      @(posedge core_clk);
      u_rx_adc.start($realtime + 4.0);
    end
    repeat (20) @(posedge core_clk);
    #2;
    rx_rst_n = 1;
    lb_rst_n = 1;
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    if (traffic) time_writes();

    // Assert early in the cycle first, to find how long the reset takes to reach the enable. Half
    // a period leaves the edge before and the edge after out of the measurement.
    run_trial(CALIBRATION_NS);
    if (enable_delay >= 0.0)
      $display("reset phase: %s %s, the enable follows core_rst_n after %.3f ns", GATE_NAME, corner, enable_delay);
    else
      $display("reset phase: %s %s, the enable does not follow core_rst_n", GATE_NAME, corner);

    // With traffic, step finely over the whole period. Ranging holds the ranging gate open, so the
    // enables that follow the reset are the event and count gates', whose arrival the first trial
    // does not measure, and a trial of this sweep is short.
    if (settle_sweep) begin
      // Spread the D's fall evenly over the register's window, so that its timing check fires in
      // every trial.
      if (settle_delay < 0.0)
        stop_run($sformatf("%s D did not fall after core_rst_n", SETTLE_NAME));
      if (SETTLE_SETUP_NS + SETTLE_HOLD_NS <= 0.0)
        stop_run($sformatf("%s has no setup and hold window", SETTLE_NAME));
      $display("reset phase: %s D falls %.3f ns after core_rst_n", SETTLE_NAME, settle_delay);
      for (int i = 0; i < (trial_limit > 0 ? trial_limit - 1 : SETTLE_TRIALS); i++)
        offsets.push_back(-SETTLE_SETUP_NS + (i + 0.5) * (SETTLE_SETUP_NS + SETTLE_HOLD_NS) / (trial_limit > 0 ? trial_limit - 1 : SETTLE_TRIALS));
    end else if (traffic) begin
      for (int i = 0; i < int'($floor(PERIOD_NS / fine_step_ns)); i++)
        offsets.push_back(-PERIOD_NS / 2 + i * fine_step_ns);
    end else begin
      // Step finely within 0.5 ns of the edge, and of the offset at which the enable reaches the
      // gate as its latch closes, and coarsely over the rest of the period.
      for (int i = 0; i <= int'(2 * fine_ns / fine_step_ns); i++) begin
        o = -fine_ns + i * fine_step_ns;
        offsets.push_back(o);
        if (enable_delay >= 0.0 && (o - enable_delay < -fine_ns - fine_step_ns / 2 || o - enable_delay > fine_ns + fine_step_ns / 2)
            && o - enable_delay > -PERIOD_NS / 2)
          offsets.push_back(o - enable_delay);
      end
      for (o = -PERIOD_NS / 2; o < PERIOD_NS / 2; o += coarse_step_ns) begin
        if (o != CALIBRATION_NS && (o < -fine_ns || o > fine_ns) && (enable_delay < 0.0 || o + enable_delay < -fine_ns || o + enable_delay > fine_ns))
          offsets.push_back(o);
      end
    end

    // Keep only the trials nearest the enable's arrival at the edge when a shorter run is asked for.
    if (!settle_sweep && trial_limit > 0 && trial_limit < offsets.size() + 1) begin
      aim = enable_delay >= 0.0 ? -enable_delay : 0.0;
      offsets.sort() with ((item - aim) * (item - aim));
      offsets = offsets[0:trial_limit - 2];
    end
    offsets.sort();
    $display("reset phase: %s %s, mode %s, %0d more trials over one core_clk period", GATE_NAME, corner, mode, offsets.size());

    foreach (offsets[i]) begin
      run_trial(offsets[i]);
      if (i % 20 == 19) $display("reset phase: %0d of %0d trials done at %.1f us", i + 1, offsets.size(), $realtime / 1000.0);
    end

    summary(table_file);

    // Fail on an enable change inside a latch's window as on a short pulse, an unknown level or a
    // lasting effect. The cell model cannot show what a metastable latch would pass, so a trial
    // without a lasting effect does not clear a window.
    failures = total_window + windows_between + total_short_nets + total_short_sinks + total_registers_off + total_words_changed + total_unknown
               + total_write_faults + u_ahb.errors + total_unforced + total_clocked_wrong + total_epoch_wrong;
    if (trials_run != offsets.size() + 1)
      $display("RESET PHASE FAIL: %s %s, %0d of %0d trials ran", GATE_NAME, corner, trials_run, offsets.size() + 1);
    else if (failures != 0)
      $display("RESET PHASE FAIL: %s %s, %0d findings: windows %0d in %0d trials and %0d between trials, short pulses %0d on nets and %0d at clock pins, registers off %0d, words changed %0d, unknown %0d, write faults %0d, bus errors %0d%s",
               GATE_NAME, corner, failures, total_window, window_trials, windows_between, total_short_nets, total_short_sinks,
               total_registers_off, total_words_changed, total_unknown, total_write_faults, u_ahb.errors,
               settle_sweep ? $sformatf(", unforced %0d, clocked reset edge %0d, first epoch %0d", total_unforced, total_clocked_wrong, total_epoch_wrong) : "");
    else
      $display("RESET PHASE PASS: %s %s, %0d trials", GATE_NAME, corner, trials_run);
    $finish;
  end

endmodule
