// Ranging engine testbench
`timescale 1ns / 1ps

module twtt_tb;
  import twtt_tb_pkg::*;

  // register offsets
  localparam logic [15:0] ID = 16'h000, CTRL = 16'h004, STATUS = 16'h008, IRQ_STATUS = 16'h00C;
  localparam logic [15:0] IRQ_ENABLE = 16'h010, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018;
  localparam logic [15:0] EPOCH_COUNT = 16'h01C, PPS_EPOCH = 16'h020, PPS_CYCLE = 16'h024, TEMP = 16'h028;
  localparam logic [15:0] RX_CARR_FREQ = 16'h040, RX_CODE_RATE = 16'h044, RX_CODE_SEL = 16'h048, RX_CODE_SLEW = 16'h04C;
  localparam logic [15:0] LB_CODE_RATE = 16'h054, LB_CODE_SLEW = 16'h05C, RX_CARR_PHASE = 16'h060;
  localparam logic [15:0] RX_RAW = 16'h080, RX_MEAS = 16'h084, RX_PEAK = 16'h088, RX_POWER = 16'h08C;
  localparam logic [15:0] LB_RAW = 16'h090, RX_REP = 16'h0A0, RX_MEAS_EPOCH = 16'h0A8, RX_NEWEST = 16'h0B0;
  localparam logic [15:0] PARTNER_MEAS = 16'h0C0, PARTNER_EPOCH = 16'h0C4;
  localparam logic [15:0] KF_CTRL = 16'h0E0, KF_Q_OFFSET = 16'h0E4, KF_R_RX = 16'h0F0, KF_P0 = 16'h0FC;
  localparam logic [15:0] RX_SLOT = 16'h100, LB_SLOT = 16'h140;
  localparam logic [15:0] KF_X_OFFSET = 16'h200, KF_P_OO = 16'h20C, KF_EPOCH = 16'h224, KF_REJECTS = 16'h228;
  localparam logic [15:0] WIN_HIST = 16'h1000, WIN_TX_TABLE = 16'h3000, WIN_RX_TABLE = 16'h3400;

  // interrupt bits
  localparam int SOLUTION = 0, RX_MEAS_BIT = 1, LB_MEAS_BIT = 2, PARTNER_REJECT = 3, EPOCH_INVALID = 4, PPS_BIT = 5;

  // channels
  localparam int RX = 0;
  localparam int LB = 1;

  // responses seen by the master
  localparam int OKAY = 0, ERROR = 1, ABORTED = 2;

  // ------------------------------------------------------------------
  // clocks, resets and ports

  real core_period = 12.218;
  real hclk_period = 20.0;
  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic rx_rst_n = 0;
  logic lb_rst_n = 0;
  logic hresetn = 0;
  logic pps_in = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;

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

  longint cycle = -1000000;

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
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // ------------------------------------------------------------------
  // bench state

  int errors = 0;
  string test = "regs";
  int seed = 1;

  // epoch timing seen at the strobes
  event tick;
  longint core_edges = 0;
  bit timing_known = 0;
  int epoch = -1;
  int ecycle = 0;
  longint epoch_edge = 0;
  longint release_edge = -1;
  int release_to_epoch = -1;
  bit check_strobes = 1;

  // core reset release as the AHB slave sees it, in hclk edges of the master
  longint ready_edge = 0;
  realtime core_low_at = 0;

  // calibration schedule mirror
  bit m_cal_en = 0;
  int m_cal_period = 0;
  int m_lb_lead = 256;
  bit cal_of[int];
  int lead_of[int];
  bit check_lb_en = 1;
  int lb_en_errors = 0;

  // loopback ADC behaviour
  int lb_start_delay = 20;
  real lb_lag_ns = 4.0;
  int lb_stop_delay = 8;
  bit lb_auto = 1;

  // solution latency at irq
  longint solution_worst = 0;
  int solutions = 0;
  bit measure_solution = 0;

  // ranging model
  real rx_lag_ns = 4.0;
  int block_n = 1;
  int ctrl_shift = 10;
  int temp_index = 0;
  int tab[2][256];
  channel_t chan[2];
  signal_t sig[2];
  int ovr_every[2] = '{0, 0};
  longint range_start = -1;
  bit line_cleared = 1;
  longint held_at = -1;
  longint held_start = -1;
  bit no_reference[int];
  longint slew_start[2][$];
  int slew_len[2][$];
  bit reference_on = 1;

  // expected occupancy of each epoch, 3 unless a test sets it, -1 for any
  int occ_of[2][int];

  // records of each channel's epochs, by slot
  typedef struct {
    int epoch;
    bit valid;
    int occ;
    int rep;
    logic [31:0] words[NUM_TAPS];
  } record_t;

  record_t records[2][16];
  int newest_slot[2] = '{-1, -1};
  int valid_run[2] = '{0, 0};
  int valid_streak[2] = '{0, 0};
  int epochs_checked[2] = '{0, 0};
  int fewest_samples = 1 << 30;
  int blocks_checked[2] = '{0, 0};
  bit expect_valid_override[int];

  // registers of an epoch record, in the order of its words
  logic [15:0] record_regs[23] = '{RX_RAW, RX_MEAS, RX_PEAK, RX_POWER, 16'h090, 16'h094, 16'h098, 16'h09C,
                                   RX_REP, 16'h0A4, RX_MEAS_EPOCH, 16'h0AC, 16'h200, 16'h204, 16'h208,
                                   16'h20C, 16'h210, 16'h214, 16'h218, 16'h21C, 16'h220, KF_EPOCH, KF_REJECTS};
  string record_names[23] = '{"RX_RAW", "RX_MEAS", "RX_PEAK", "RX_POWER", "LB_RAW", "LB_MEAS", "LB_PEAK",
                              "LB_POWER", "RX_REP", "LB_REP", "RX_MEAS_EPOCH", "LB_MEAS_EPOCH", "KF_X_OFFSET",
                              "KF_X_RANGE", "KF_X_HW", "KF_P_OO", "KF_P_RR", "KF_P_HH", "KF_P_OR", "KF_P_OH",
                              "KF_P_RH", "KF_EPOCH", "KF_REJECTS"};

  // scenario files; bit 32 marks a word that the file did not set
  localparam int CASE_WORDS = 8192;
  logic [32:0] scenario[CASE_WORDS];
  logic [32:0] expected_words[CASE_WORDS];

  // register mirrors that the move flags and the filter checks follow
  bit m_rx_en = 0;
  bit m_kf_en = 0;

  // move flag mirror: the replicas' run state, each channel's moves and flag, and what an
  // epoch end recorded
  bit replica_run = 0;
  bit moved_any[2] = '{0, 0};
  bit moved_end[2] = '{0, 0};
  bit move_flag[2] = '{1, 1};
  bit moved_in[2][int];
  bit flag_invalid[int];
  bit ranging_in[int];
  bit enabled_at_end[int];
  bit kf_en_at_end[int];
  bit slew_moves[2][$];

  // measurements that the last checked epoch raised, as the bench expects them
  bit block_formed[2] = '{0, 0};

  // partner blocks in the filter's ring, and the pairs and loads written in each epoch
  int partner_blocks[$];
  logic [31:0] pair_tag_of[int];
  bit load_of[int];

  // idle epochs whose ranging gate cycles a probe may count
  bit idle_watch[int];

  // epochs whose delay line starts with chips that a hold of uncertain cycle leaves exact
  bit exact_line[int];

  // background traffic
  bit traffic_on = 0;
  bit traffic_hold = 0;
  bit window_traffic_on = 0;

  // time at which the last reset pulse began
  realtime reset_at = 0;

  // ------------------------------------------------------------------
  // reporting

  task automatic fail(input string msg);
    errors++;
    $display("ERROR: %0t ns epoch %0d cycle %0d: %s", $time, epoch, ecycle, msg);
  endtask

  task automatic note(input string msg);
    $display("[%0t ns] %s", $time, msg);
  endtask

  task automatic finish_bench();
    errors += u_ahb.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // calibration schedule and loopback request

  function automatic bit cal_rule(input int n);
    return m_cal_en && m_cal_period != 0 && (n % m_cal_period == m_cal_period - 1);
  endfunction

  function automatic int lead_used();
    if (m_lb_lead < 64) return 64;
    if (m_lb_lead > 8183) return 8183;
    return m_lb_lead;
  endfunction

  function automatic bit is_cal(input int n);
    return cal_of.exists(n) ? cal_of[n] : 0;
  endfunction

  // Decide the epoch after next, as the engine does at each epoch start
  function automatic void on_epoch_start(input int e);
    if (e == 0) begin
      cal_of.delete();
      lead_of.delete();
      cal_of[0] = 0;
      lead_of[0] = lead_used();
    end
    cal_of[e + 1] = cal_rule(e + 1);
  endfunction

  // Checked in the cycle that has just ended
  task automatic check_lb_adc_en();
    int e;
    int c;
    bit want;
    e = epoch;
    c = ecycle - 1;
    if (c < 0) begin
      e--;
      c = EPOCH - 1;
    end
    if (e < 0 || !check_lb_en) return;
    want = is_cal(e) || (is_cal(e + 1) && c >= EPOCH - lead_of[e]);
    if (lb_adc_en !== want) begin
      lb_en_errors++;
      if (lb_en_errors <= 5)
        fail($sformatf("lb_adc_en is %b in cycle %0d of epoch %0d, expected %b (calibration %b then %b, lead %0d)",
                       lb_adc_en, c, e, want, is_cal(e), is_cal(e + 1), lead_of[e]));
    end
  endtask

  // ------------------------------------------------------------------
  // move flags

  function automatic bit in_slew(input int c, input longint n);
    foreach (slew_start[c][s])
      if (slew_moves[c][s] && n >= slew_start[c][s] && n < slew_start[c][s] + slew_len[c][s]) return 1;
    return 0;
  endfunction

  // Follow the cycle that has just ended. A replica steps while ranging is on, from the first
  // epoch start with ranging on, and every cycle in which it does not step, or a slew holds
  // it, is a move of that channel.
  function automatic void track_moves();
    bit ranging;
    bit advance;
    int owner;
    ranging = m_rx_en || m_cal_en || lb_adc_en === 1'b1;
    advance = ranging && (replica_run || ecycle == 0);
    replica_run = advance;
    if (ranging) ranging_in[epoch] = 1;
    for (int c = 0; c < 2; c++) begin
      if (!advance || in_slew(c, cycle)) begin
        moved_any[c] = 1;
        moved_in[c][epoch] = 1;
        if (ecycle == EPOCH - 1) moved_end[c] = 1;
      end
    end
    if (ecycle != EPOCH - 1) return;

    // record a ranging epoch, or the first epoch after core reset
    owner = is_cal(epoch) ? LB : RX;
    for (int c = 0; c < 2; c++) move_flag[c] |= moved_any[c];
    if (ranging_in.exists(epoch) || epoch == 0) begin
      flag_invalid[epoch] = move_flag[owner];
      move_flag[owner] = moved_end[owner];
    end
    enabled_at_end[epoch] = owner == LB ? m_cal_en : m_rx_en;
    kf_en_at_end[epoch] = m_kf_en;
    moved_any = '{0, 0};
    moved_end = '{0, 0};
  endfunction

  // ------------------------------------------------------------------
  // epoch timing seen at the strobes

  always @(posedge core_clk) begin
    core_edges++;
    if (!core_rst_n) begin
      if (timing_known || epoch >= 0) begin
        expect_valid_override.delete();
        occ_of[RX].delete();
        occ_of[LB].delete();
        line_cleared = 1;
        held_at = -1;
        no_reference.delete();
      end
      timing_known = 0;
      release_edge = -1;
      epoch = -1;
      cycle = -1000000;
      m_rx_en = 0;
      m_cal_en = 0;
      m_kf_en = 0;
      m_cal_period = 0;
      m_lb_lead = 256;
      replica_run = 0;
      move_flag = '{1, 1};
      moved_any = '{0, 0};
      moved_end = '{0, 0};
      moved_in[RX].delete();
      moved_in[LB].delete();
      flag_invalid.delete();
      ranging_in.delete();
      enabled_at_end.delete();
      kf_en_at_end.delete();
      exact_line.delete();
    end else begin
      if (release_edge < 0) release_edge = core_edges;
      if (!timing_known) begin
        if (mod_epoch === 1'b1) begin
          timing_known = 1;
          epoch = 0;
          ecycle = 1;
          cycle = 1;
          epoch_edge = core_edges - 1;
          release_to_epoch = int'(epoch_edge - release_edge + 1);
          if (release_to_epoch != 3 && !scan_mode)
            fail($sformatf("first epoch began in core cycle %0d after the reset release, expected the third",
                           release_to_epoch));
          if (mod_chip !== 1'b1) fail("mod_chip low in cycle 0 of epoch 0");
          on_epoch_start(0);
        end
      end else begin
        if (check_strobes) begin
          if (mod_epoch !== (ecycle == 0)) fail($sformatf("mod_epoch is %b", mod_epoch));
          if (mod_chip !== (ecycle % 4 == 0)) fail($sformatf("mod_chip is %b", mod_chip));
        end
        track_moves();
        cycle++;
        ecycle++;
        if (ecycle == EPOCH) begin
          ecycle = 0;
          epoch++;
          epoch_edge = core_edges;
        end
        if (ecycle == 1) on_epoch_start(epoch);
        if (ecycle == EPOCH - 1) lead_of[epoch + 1] = lead_used();
        check_lb_adc_en();
      end
    end
    ->tick;
  end

  // Mark the core's synchronized release, 3 core edges after core_rst_n rises
  always @(negedge core_rst_n) core_low_at = $realtime;

  initial begin
    forever begin
      @(posedge core_rst_n);
      repeat (3) @(posedge core_clk);
      if (core_rst_n) ready_edge = u_ahb.edges;
    end
  end

  // ------------------------------------------------------------------
  // loopback ADC: starts after lb_adc_en rises and stops after it falls

  initial begin
    forever begin
      @(posedge lb_adc_en);
      if (!lb_auto) continue;
      fork
        begin
          int delay = lb_start_delay;
          repeat (delay) @(tick);
          @(posedge core_clk);
          if (lb_adc_en && !u_lb_adc.running) u_lb_adc.start($realtime + lb_lag_ns);
        end
      join_none
    end
  end

  initial begin
    forever begin
      @(negedge lb_adc_en);
      if (!lb_auto) continue;
      repeat (lb_stop_delay) @(tick);
      if (!lb_adc_en) u_lb_adc.stop();
    end
  end

  // ------------------------------------------------------------------
  // solution latency at irq

  always @(posedge irq) begin
    if (measure_solution && timing_known) begin
      longint spent;
      spent = core_edges - epoch_edge + 1;
      solutions++;
      if (spent > solution_worst) solution_worst = spent;
    end
  end

  // ------------------------------------------------------------------
  // Test procedures. They sit in a class because the simulator inlines
  // module tasks at every call, which made the bench take minutes to build.

  class steps;

    static task automatic wait_cycles(input int n);
      repeat (n) @(tick);
    endtask

    // Wait for a given cycle of the current or next epoch
    static task automatic wait_ecycle(input int c);
      do @(tick); while (!(timing_known && ecycle == c));
    endtask

    static task automatic wait_epoch(input int e, input int c);
      do @(tick); while (!(timing_known && epoch == e && ecycle == c));
    endtask

    // Wait for a later cycle of the current epoch
    static task automatic wait_later(input int c, input string what);
      if (ecycle >= c) fail($sformatf("%s: already in cycle %0d, past cycle %0d", what, ecycle, c));
      else wait_ecycle(c);
    endtask

    // Start the receive ADC on core_clk's period with a fixed lag
    static task automatic start_rx_adc(input real lag_ns);
      @(posedge core_clk);
      u_rx_adc.start($realtime + lag_ns);
    endtask

    // ----------------------------------------------------------------
    // register access

    static task automatic bus(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int resp);
      u_ahb.access(addr, write, wdata, size, rdata, resp);
    endtask

    static task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] rd;
      int resp;
      bus(addr, 1, data, 3'd2, rd, resp);
      if (resp != OKAY) fail($sformatf("write 0x%08h to 0x%04h answered %0d, expected OKAY", data, addr, resp));
    endtask

    static task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      int resp;
      bus(addr, 0, 0, 3'd2, data, resp);
      if (resp != OKAY) fail($sformatf("read of 0x%04h answered %0d, expected OKAY", addr, resp));
      if ($isunknown(data)) fail($sformatf("read of 0x%04h gave unknown bits %h", addr, data));
    endtask

    static task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want, input string what);
      logic [31:0] got;
      reg_read(addr, got);
      if (got !== want) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, got, want));
    endtask

    static task automatic expect_resp(input logic [15:0] addr, input bit write, input logic [2:0] size,
                                      input int want, input string what);
      logic [31:0] rd;
      int resp;
      bus(addr, write, 32'hA5A5_5A5A, size, rd, resp);
      if (resp != want) fail($sformatf("%s at 0x%04h size %0d answered %0d, expected %0d", what, addr, size, resp, want));
    endtask

    // Burst of consecutive words, read or written
    static task automatic burst(input logic [15:0] base, input bit write, input int count,
                                input logic [31:0] values[], output logic [31:0] data[]);
      logic [15:0] a[];
      bit w[];
      logic [31:0] wd[];
      logic [2:0] s[];
      int r[];
      a = new[count];
      w = new[count];
      wd = new[count];
      s = new[count];
      for (int n = 0; n < count; n++) begin
        a[n] = base + 16'(4 * n);
        w[n] = write;
        wd[n] = write ? values[n] : 0;
        s[n] = 3'd2;
      end
      u_ahb.transfer(count, a, w, wd, s, 1, data, r);
      for (int n = 0; n < count; n++)
        if (r[n] != OKAY) fail($sformatf("burst %s at 0x%04h answered %0d", write ? "write" : "read", a[n], r[n]));
    endtask

    static task automatic read_block(input logic [15:0] base, input int count, output logic [31:0] data[]);
      logic [31:0] none[];
      burst(base, 0, count, none, data);
    endtask

    static task automatic write_block(input logic [15:0] base, input logic [31:0] values[]);
      logic [31:0] rd[];
      burst(base, 1, values.size(), values, rd);
    endtask

    // Mirror writes that change the schedule
    static task automatic set_schedule(input bit cal_en, input bit rx_en, input int period, input int lead);
      reg_write(CAL_PERIOD, period);
      reg_write(LB_LEAD, lead);
      reg_write(CTRL, {20'd0, 4'(ctrl_shift), 4'(block_n - 1), 2'b00, cal_en, rx_en});
      m_cal_en = cal_en;
      m_rx_en = rx_en;
      m_cal_period = period;
      m_lb_lead = lead;
    endtask

    // Write CTRL's enables with the current block length and shift
    static task automatic set_enables(input bit rx_en, input bit cal_en);
      reg_write(CTRL, {20'd0, 4'(ctrl_shift), 4'(block_n - 1), 2'b00, cal_en, rx_en});
      m_cal_en = cal_en;
      m_rx_en = rx_en;
    endtask

    // Queue a replica hold from a given core cycle. Only slews count as moves: a rate of 0
    // steps the replica normally.
    static function automatic void add_slew(input int c, input longint start, input int length, input bit moves);
      slew_start[c].push_back(start);
      slew_len[c].push_back(length);
      slew_moves[c].push_back(moves);
    endfunction

    // Hclk edge, counted from the core's synchronized release, that ended the last address phase
    static function automatic longint address_edge();
      return u_ahb.last_address_edge - ready_edge;
    endfunction

    // Response to a transfer whose address phase ended after a core reset
    static task automatic check_core_window(input int resp, input string what);
      longint n;
      n = address_edge();
      if (!core_rst_n || n <= 2) begin
        if (resp != ERROR)
          fail($sformatf("%s at hclk edge %0d after the core's release answered %0d, expected ERROR", what, n, resp));
      end else if (n >= 4) begin
        if (resp != OKAY)
          fail($sformatf("%s at hclk edge %0d after the core's release answered %0d, expected OKAY", what, n, resp));
      end else if (resp != OKAY && resp != ERROR) begin
        fail($sformatf("%s at hclk edge 3 after the core's release answered %0d", what, resp));
      end
    endtask

    // ----------------------------------------------------------------
    // resets

    static task automatic power_on();
      core_rst_n = 0;
      rx_rst_n = 0;
      lb_rst_n = 0;
      hresetn = 0;
      u_rx_adc.period_ns = core_period;
      u_lb_adc.period_ns = core_period;
      start_rx_adc(rx_lag_ns);
      repeat (20) @(posedge core_clk);
      #2;
      rx_rst_n = 1;
      lb_rst_n = 1;
      core_rst_n = 1;
      @(posedge hclk);
      #1;
      hresetn = 1;
      wait (timing_known);
      wait (u_ahb.edges >= ready_edge + 3);
      note($sformatf("out of reset; epoch 0 began in core cycle %0d after the release", release_to_epoch));
    endtask

    static task automatic core_reset(input int cycles);
      @(posedge core_clk);
      #2;
      core_rst_n = 0;
      repeat (cycles) @(posedge core_clk);
      #2;
      core_rst_n = 1;
      wait (timing_known);
      repeat (8) @(posedge hclk);
    endtask

    // ----------------------------------------------------------------
    // ranging model

    static function automatic void set_channel(input int c, input logic [31:0] freq, input logic [31:0] phase,
                                               input int sel);
      chan[c].carr_freq = freq;
      chan[c].carr_phase = phase;
      chan[c].code_sel = sel;
      chan[c].shift = ctrl_shift;
    endfunction

    static task automatic write_channel(input int c);
      logic [15:0] base;
      base = (c == RX) ? 16'h040 : 16'h050;
      reg_write(base + 16'h0, chan[c].carr_freq);
      reg_write(base + 16'h8, chan[c].code_sel);
      reg_write((c == RX) ? RX_CARR_PHASE : RX_CARR_PHASE + 16'h4, chan[c].carr_phase);
    endtask

    static function automatic void set_signal(input int c, input signal_t s);
      sig[c] = s;
      if (c == RX) u_rx_adc.set_signal(s);
      else u_lb_adc.set_signal(s);
    endfunction

    static function automatic void set_over_range(input int c, input int every);
      ovr_every[c] = every;
      if (c == RX) u_rx_adc.ovr_every = every;
      else u_lb_adc.ovr_every = every;
    endfunction

    // Table entries around the temperature index
    static task automatic write_tables(input int temp, input int seed_value);
      int i;
      i = (temp >> 8) & 255;
      for (int t = 0; t < 2; t++) begin
        for (int j = i; j <= i + 1 && j < 256; j++) begin
          tab[t][j] = (seed_value * (t + 3) + j * 37) % 2000 - 1000;
          reg_write((t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * j), tab[t][j]);
        end
      end
      reg_write(TEMP, temp);
      temp_index = temp;
    endtask

    // Four table entries unlike each other in every field, at a fractional index
    static task automatic write_wide_tables(input int temp, input logic [31:0] tx_low, input logic [31:0] tx_high,
                                            input logic [31:0] rx_low, input logic [31:0] rx_high);
      int i;
      i = (temp >> 8) & 255;
      tab[0][i] = tx_low;
      tab[0][i + 1] = tx_high;
      tab[1][i] = rx_low;
      tab[1][i + 1] = rx_high;
      for (int t = 0; t < 2; t++)
        for (int j = i; j <= i + 1; j++)
          reg_write((t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * j), tab[t][j]);
      reg_write(TEMP, temp);
      temp_index = temp;
      note($sformatf("tables at TEMP 0x%04h: tx %0d, %0d and rx %0d, %0d", temp, tab[0][i], tab[0][i + 1],
                     tab[1][i], tab[1][i + 1]));
    endtask

    // Code position of a channel's replica in a core cycle. After ranging was turned off at
    // held_at and on again, the delay lines hold the chips of the cycles before held_at.
    static function automatic longint replica_pos(input int c, input longint n);
      longint p;
      longint held;
      bit earlier;
      earlier = held_at >= 0 && n < range_start;
      if (earlier && n >= held_at) n = held_at - (range_start - n);
      p = n - (earlier ? held_start : range_start);
      foreach (slew_start[c][s]) begin
        if ((slew_start[c][s] < range_start) != earlier) continue;
        held = n - slew_start[c][s];
        if (held < 0) held = 0;
        if (held > slew_len[c][s]) held = slew_len[c][s];
        p -= held;
      end
      return p;
    endfunction

    // A replica held in its reset state shows phase 0 at an epoch start
    static function automatic int expected_rep(input int c, input int e);
      longint n;
      n = longint'(e) * EPOCH;
      if (n < range_start && (held_at < 0 || n >= held_at)) return 0;
      return replica_phase(replica_pos(c, n));
    endfunction

    static function automatic int occ_expected(input int c, input int e);
      return occ_of[c].exists(e) ? occ_of[c][e] : 3;
    endfunction

    // Accumulators of one epoch, from the pins by the plan's alignment. The code delay line
    // holds zeros from core reset until the replica first runs, so those chips count as 0.
    // Over-range words add nothing.
    static function automatic void reference_taps(input int c, input int e, input int occ_before, input int occ,
                                                  output logic [31:0] words[NUM_TAPS]);
      int acc_i[NUM_TAPS];
      int acc_q[NUM_TAPS];
      chips_t x_sig;
      chips_t x_rep;
      logic [15:0] noise;
      longint n0;
      longint m;
      longint m_noise;
      longint pos;
      logic [31:0] phase;
      int wi;
      int wq;
      int si;
      int sq;
      int chip;
      x_sig = gold_chips(sig[c].sel);
      x_rep = gold_chips(chan[c].code_sel);
      n0 = longint'(e) * EPOCH;
      noise = sig[c].seed;
      m_noise = 0;
      for (int k = 0; k < taps; k++) begin
        acc_i[k] = 0;
        acc_q[k] = 0;
      end
      for (int n = 0; n < EPOCH; n++) begin
        m = n0 + n - 3 - (n == 0 ? occ_before : occ);
        while (m_noise < m) begin
          noise = lfsr_step(noise);
          m_noise++;
        end
        signal_word(sig[c], x_sig, m, noise, wi, wq);
        phase = chan[c].carr_phase + chan[c].carr_freq * 32'(n);
        front_end(wi, wq, phase, chan[c].shift, si, sq);
        if (over_range(ovr_every[c], m)) begin
          si = 0;
          sq = 0;
        end
        for (int k = 0; k < taps; k++) begin
          pos = replica_pos(c, n0 + n - k);
          chip = (pos < 0) ? 1 : x_rep[mod_floor(pos >>> 2, CHIPS)];
          acc_i[k] += chip * si;
          acc_q[k] += chip * sq;
        end
      end
      for (int k = 0; k < taps; k++) words[k] = hist_word(acc_i[k], acc_q[k]);
    endfunction

    // Non-coherent sum of the newest block of a channel
    static function automatic peak_t block_peak(input int c, input int count);
      longint p[NUM_TAPS];
      int s;
      int d;
      int t;
      int n;
      n = newest_slot[c];
      for (int k = 0; k < taps; k++) p[k] = 0;
      for (int b = 0; b < count; b++) begin
        s = (n - b + 16) % 16;
        d = records[c][s].occ - records[c][n].occ;
        for (int k = 0; k < taps; k++) begin
          t = k + d;
          if (t >= 0 && t < NUM_TAPS) begin
            p[k] += longint'(word_i(records[c][s].words[t])) * word_i(records[c][s].words[t]);
            p[k] += longint'(word_q(records[c][s].words[t])) * word_q(records[c][s].words[t]);
          end
        end
      end
      return discriminate(p, records[c][n].rep, records[c][n].occ);
    endfunction

    // Samples behind a peak word whose samples are all +-63
    static function automatic int samples_of(input logic [31:0] w);
      int v;
      int n;
      v = word_i(w);
      if (v < 0) v = -v;
      n = (v * 16) / 63 + 2;
      while (n > 0 && hist_round(63 * n) > v) n--;
      return n;
    endfunction

    static function automatic int table_value(input int t, input int temp);
      int i;
      int j;
      i = (temp >> 8) & 255;
      j = (i == 255) ? 255 : i + 1;
      return table_corr(tab[t][i], tab[t][j], temp);
    endfunction

    // Compare NEWEST.VALID_RUN with the channel's consecutive valid epochs. A run longer than
    // the 16 history slots may read as 16 or more.
    static task automatic check_valid_run(input int c, input logic [31:0] newest, input bit valid, input int e);
      int got;
      if (valid) valid_streak[c]++;
      else valid_streak[c] = 0;
      got = int'(newest[8:4]);
      if (valid_streak[c] < 16 ? got != valid_streak[c] : got < 16)
        fail($sformatf("%s_NEWEST.VALID_RUN is %0d after epoch %0d, expected %0d", c ? "LB" : "RX", got, e,
                       valid_streak[c]));
    endtask

    // A block of n epochs of a channel, the newest d, must not contain a move of that channel's
    // replica from the start of its oldest epoch to the end of d. Idle epochs are not recorded.
    static task automatic check_block_span(input int c, input int d, input int n, input string what);
      int oldest;
      int found;
      oldest = d;
      found = 0;
      for (int x = d; x >= 0 && found < n; x--) begin
        if (is_cal(x) == (c == LB) && (ranging_in.exists(x) || x == 0)) begin
          found++;
          oldest = x;
        end
      end
      for (int x = oldest; x <= d; x++) begin
        if (moved_in[c].exists(x)) begin
          fail($sformatf("%s: %s block of epochs %0d to %0d spans a move of its replica in epoch %0d", what,
                         c ? "LB" : "RX", oldest, d, x));
          return;
        end
      end
    endtask

    // Check the record, history and results of an epoch that has ended
    static task automatic check_epoch(input int e, input int want_valid, input bit flagged = 0);
      int c;
      logic [31:0] newest;
      logic [31:0] slot_word;
      logic [31:0] data[];
      logic [31:0] ref_words[NUM_TAPS];
      int slot;
      int occ;
      bit valid;
      int mismatches;
      int best;
      bit defined;
      peak_t pk;
      int meas;
      string name;
      c = is_cal(e) ? LB : RX;
      name = c ? "LB" : "RX";
      block_formed = '{0, 0};
      reg_read(RX_NEWEST + 16'(4 * c), newest);
      slot = int'(newest[3:0]);
      if (newest[31:16] !== 16'(e))
        fail($sformatf("%s NEWEST epoch is %0d, expected %0d", name, newest[31:16], e & 16'hFFFF));
      if (newest_slot[c] >= 0 && slot != (newest_slot[c] + 1) % 16)
        fail($sformatf("%s NEWEST slot is %0d, expected %0d", name, slot, (newest_slot[c] + 1) % 16));
      newest_slot[c] = slot;
      reg_read((c == RX ? RX_SLOT : LB_SLOT) + 16'(4 * slot), slot_word);
      occ = int'(slot_word[2:0]);
      valid = slot_word[3];
      records[c][slot].epoch = e;
      records[c][slot].valid = valid;
      records[c][slot].occ = occ;
      records[c][slot].rep = expected_rep(c, e);
      if (want_valid != 2 && valid !== want_valid[0])
        fail($sformatf("%s epoch %0d recorded valid %b, expected %0d (slot %0d, occupancy %0d)",
                       name, e, valid, want_valid, slot, occ));
      if (valid && occ_expected(c, e) < 0 && (occ < 2 || occ > 4))
        fail($sformatf("%s epoch %0d valid with occupancy %0d", name, e, occ));
      if (want_valid == 1 && occ_expected(c, e) >= 0 && occ != occ_expected(c, e))
        fail($sformatf("%s epoch %0d occupancy %0d, expected %0d", name, e, occ, occ_expected(c, e)));
      expect_reg(RX_REP + 16'(4 * c), expected_rep(c, e), $sformatf("%s_REP after epoch %0d", name, e));

      // history words against the reference
      read_block(WIN_HIST + 16'(c * 16'h1000) + 16'(slot * 256), NUM_TAPS, data);
      for (int k = 0; k < taps; k++) records[c][slot].words[k] = data[k];

      // An epoch that only its move flag makes invalid still has defined words, unless its
      // replica moved in it or its delay line starts with chips from before a hold.
      defined = valid || (flagged && !moved_in[c].exists(e) &&
                          (longint'(e) * EPOCH - NUM_TAPS >= range_start || exact_line.exists(e)));
      if (defined && reference_on && !no_reference.exists(e) &&
          (line_cleared || longint'(e) * EPOCH - NUM_TAPS >= range_start)) begin
        reference_taps(c, e, occ_expected(c, e - 1), occ_expected(c, e), ref_words);
        mismatches = 0;
        for (int k = 0; k < taps; k++) begin
          if (data[k] !== ref_words[k]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("%s epoch %0d tap %0d reads I %0d Q %0d, expected I %0d Q %0d",
                             name, e, k, word_i(data[k]), word_q(data[k]),
                             word_i(ref_words[k]), word_q(ref_words[k])));
          end
        end
        if (mismatches > 0) fail($sformatf("%s epoch %0d: %0d of %0d taps differ", name, e, mismatches, NUM_TAPS));
      end

      // samples behind the peak, where the replica ran for the whole epoch
      if (valid && longint'(e) * EPOCH - NUM_TAPS >= range_start) begin
        best = 0;
        for (int k = 1; k < taps; k++)
          if (word_i(data[k]) * word_i(data[k]) > word_i(data[best]) * word_i(data[best])) best = k;
        if (samples_of(data[best]) < fewest_samples) fewest_samples = samples_of(data[best]);
      end
      epochs_checked[c]++;

      // block and its measurement
      if (valid) valid_run[c]++;
      else valid_run[c] = 0;
      if (valid_run[c] >= block_n) begin
        valid_run[c] = 0;
        pk = block_peak(c, block_n);
        meas = pk.raw - table_value(1, temp_index);
        if (c == LB) meas -= table_value(0, temp_index);
        expect_reg(RX_RAW + 16'(16 * c), pk.raw, $sformatf("%s_RAW after epoch %0d", name, e));
        expect_reg(RX_PEAK + 16'(16 * c), {7'd0, pk.edge_flag, 7'd0, 9'(pk.delta), 2'd0, 6'(pk.kmax)},
                   $sformatf("%s_PEAK after epoch %0d", name, e));
        expect_reg(RX_POWER + 16'(16 * c), pk.power[35:4], $sformatf("%s_POWER after epoch %0d", name, e));
        expect_reg(RX_MEAS + 16'(16 * c), meas, $sformatf("%s_MEAS after epoch %0d", name, e));
        expect_reg(RX_MEAS_EPOCH + 16'(4 * c), e & 16'hFFFF, $sformatf("%s_MEAS_EPOCH after epoch %0d", name, e));
        check_block_span(c, e, block_n, $sformatf("after epoch %0d", e));
        block_formed[c] = 1;
        blocks_checked[c]++;
        note($sformatf("%s block ending at epoch %0d: kmax %0d delta %0d raw %0.2f samples", name, e,
                       pk.kmax, pk.delta, real'(pk.raw) / 256.0));
      end
      check_valid_run(c, newest, valid, e);
    endtask

    // Service the interrupt status of an epoch end and clear it
    static task automatic check_status(input int e, input int want_invalid);
      logic [31:0] st;
      reg_read(IRQ_STATUS, st);
      if (!st[SOLUTION]) fail($sformatf("IRQ_STATUS 0x%02h has no SOLUTION after epoch %0d", st, e));
      if (want_invalid != 2 && st[EPOCH_INVALID] !== want_invalid[0])
        fail($sformatf("IRQ_STATUS.EPOCH_INVALID is %b after epoch %0d, expected %0d", st[EPOCH_INVALID], e, want_invalid));
      if (st[RX_MEAS_BIT] !== block_formed[RX] || st[LB_MEAS_BIT] !== block_formed[LB])
        fail($sformatf("IRQ_STATUS 0x%02h after epoch %0d: RX_MEAS %b and LB_MEAS %b, expected %b and %b", st, e,
                       st[RX_MEAS_BIT], st[LB_MEAS_BIT], block_formed[RX], block_formed[LB]));
      reg_write(IRQ_STATUS, st);
    endtask

    // Configure both channels and start ranging at the next epoch
    static task automatic start_ranging(input bit rx_en, input bit cal_en, input int period, input int lead);
      for (int c = 0; c < 2; c++) write_channel(c);
      write_tables(temp_index, 7);
      wait_ecycle(4000);
      set_schedule(cal_en, rx_en, period, lead);
      range_start = longint'(epoch + 1) * EPOCH;
      note($sformatf("ranging from epoch %0d, calibration period %0d", epoch + 1, period));
    endtask

    // Expected validity of an ended epoch
    static function automatic int want_of(input int e, input int first_valid_rx);
      int want;
      if (expect_valid_override.exists(e)) return expect_valid_override[e];
      want = is_cal(e) ? 1 : (e >= first_valid_rx);
      if (flag_invalid.exists(e) && flag_invalid[e]) want = 0;
      return want;
    endfunction

    // EPOCH_INVALID after an epoch, which only a channel enabled at the epoch end raises
    static function automatic int invalid_irq_of(input int e, input int want);
      if (want == 2) return 2;
      return !want[0] && enabled_at_end.exists(e) && enabled_at_end[e];
    endfunction

    // Check the epoch that ended last, in the next epoch after its solution
    static task automatic check_last_epoch(input int first_valid_rx);
      int e;
      int want;
      wait_ecycle(2600);
      e = epoch - 1;
      want = want_of(e, first_valid_rx);
      check_epoch(e, want, want == 0 && !expect_valid_override.exists(e) && (is_cal(e) || e >= first_valid_rx));
      check_status(e, invalid_irq_of(e, want));
    endtask

    // Follow epochs and check each as it ends
    static task automatic follow_epochs(input int count, input int first_valid_rx);
      for (int n = 0; n < count; n++) check_last_epoch(first_valid_rx);
    endtask

    // ----------------------------------------------------------------
    // signal generator against the words that the test cases give

    static task automatic check_generator();
      signal_t s;
      chips_t x;
      logic [15:0] noise;
      longint at[12];
      int want_i[12];
      int want_q[12];
      int wi;
      int wq;
      int n;
      s = '{sel: 1, delay: 5, frac: 1, freq: 32'h0200_0000, phase: 32'h4000_0000, amp: 200, seed: 16'hACE1};
      x = gold_chips(1);
      at = '{0, 1, 2, 3, 4, 5, 6, 7, 100000, 100001, 100002, 100003};
      want_i = '{1, 3, -12, -20, -42, 15, 50, 59, -203, 91, 196, 196};
      want_q = '{194, 191, 199, 203, 193, -102, -199, -191, -7, 2, 23, 12};
      noise = s.seed;
      n = 0;
      for (longint m = 0; m <= 100003; m++) begin
        if (m == at[n]) begin
          signal_word(s, x, m, noise, wi, wq);
          if (wi != want_i[n] || wq != want_q[n])
            fail($sformatf("generator gives I %0d Q %0d for sample %0d, expected I %0d Q %0d", wi, wq, m, want_i[n], want_q[n]));
          n++;
        end
        noise = lfsr_step(noise);
      end
    endtask

    // ----------------------------------------------------------------
    // register map and access outcomes

    static task automatic rw_check(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] want,
                                   input string what);
      reg_write(addr, data);
      expect_reg(addr, want, what);
    endtask

    static task automatic check_reset_values();
      logic [15:0] addrs[$];
      logic [31:0] values[$];
      logic [31:0] got;
      addrs = '{ID, CTRL, STATUS, IRQ_STATUS, IRQ_ENABLE, CAL_PERIOD, LB_LEAD, PPS_EPOCH, PPS_CYCLE, TEMP,
                16'h040, 16'h044, 16'h048, 16'h04C, 16'h050, 16'h054, 16'h058, 16'h05C, 16'h060, 16'h064,
                16'h080, 16'h084, 16'h088, 16'h08C, 16'h090, 16'h094, 16'h098, 16'h09C, 16'h0A0, 16'h0A4,
                16'h0A8, 16'h0AC, 16'h0B0, 16'h0B4, 16'h0C0, 16'h0C4, 16'h0E0, 16'h0E4, 16'h0E8, 16'h0EC,
                16'h0F0, 16'h0F4, 16'h0F8, 16'h0FC, 16'h200, 16'h204, 16'h208, 16'h20C, 16'h210, 16'h214,
                16'h218, 16'h21C, 16'h220, 16'h224, 16'h228};
      values = '{32'h5457_0100, 32'h0000_0A00, 0, 0, 0, 0, 256, 0, 0, 0,
                 0, 32'h4000_0000, 1, 0, 0, 32'h4000_0000, 1, 0, 0, 0,
                 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                 32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0100_0000, 0, 0, 0, 0, 0, 0,
                 0, 0, 0, 0, 0};
      foreach (addrs[n]) begin
        reg_read(addrs[n], got);
        if (addrs[n] == STATUS) got &= 32'h13;
        if (got !== values[n])
          fail($sformatf("register 0x%03h reads 0x%08h after reset, expected 0x%08h", addrs[n], got, values[n]));
      end
      for (int s = 0; s < slot_records; s++) expect_reg(RX_SLOT + 16'(4 * s), 0, $sformatf("slot record %0d after reset", s));
      reg_read(EPOCH_COUNT, got);
      if (got != 32'(epoch)) fail($sformatf("EPOCH_COUNT reads %0d in epoch %0d", got, epoch));
    endtask

    static task automatic check_readback();
      logic [15:0] full[$];
      full = '{16'h040, 16'h044, 16'h050, 16'h054, 16'h060, 16'h064, PARTNER_MEAS, PARTNER_EPOCH,
               16'h0E4, 16'h0E8, 16'h0EC, 16'h0F0, 16'h0F4, 16'h0F8, 16'h0FC};
      rw_check(CTRL, 32'hFFFF_FFFC, 32'h0000_0FF0, "CTRL with every bit set");
      rw_check(CTRL, 32'h0000_0300, 32'h0000_0400, "CTRL with REQUANT_SHIFT 3");
      rw_check(CTRL, 32'h0000_0A00, 32'h0000_0A00, "CTRL");
      rw_check(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3F, "IRQ_ENABLE");
      rw_check(IRQ_ENABLE, 0, 0, "IRQ_ENABLE");
      rw_check(CAL_PERIOD, 32'hFFFF_FFFF, 32'hFFFF, "CAL_PERIOD");
      rw_check(CAL_PERIOD, 0, 0, "CAL_PERIOD");
      rw_check(LB_LEAD, 32'hFFFF_FFFF, 32'hFFFF, "LB_LEAD");
      rw_check(LB_LEAD, 256, 256, "LB_LEAD");
      rw_check(TEMP, 32'hFFFF_FFFF, 32'hFFFF, "TEMP");
      rw_check(TEMP, 0, 0, "TEMP");
      rw_check(16'h048, 32'hFFFF_FFFF, 32'h7FF, "RX_CODE_SEL");
      rw_check(16'h048, 1, 1, "RX_CODE_SEL");
      rw_check(16'h058, 32'hFFFF_F800, 0, "LB_CODE_SEL");
      rw_check(16'h058, 1, 1, "LB_CODE_SEL");
      rw_check(16'h04C, 0, 0, "RX_CODE_SLEW");
      rw_check(16'h05C, 32'hFFFF_E000, 0, "LB_CODE_SLEW");
      rw_check(KF_CTRL, 32'hFFFF_FFFD, 1, "KF_CTRL");
      rw_check(KF_CTRL, 0, 0, "KF_CTRL");
      foreach (full[n]) begin
        logic [31:0] keep;
        logic [31:0] pattern;
        reg_read(full[n], keep);
        pattern = $urandom();
        rw_check(full[n], pattern, pattern, $sformatf("register 0x%03h", full[n]));
        rw_check(full[n], ~pattern, ~pattern, $sformatf("register 0x%03h", full[n]));
        reg_write(full[n], keep);
      end
    endtask

    static task automatic check_errors();
      logic [15:0] unmapped[$];
      logic [31:0] old_word;
      logic [31:0] new_word;
      unmapped = '{16'h02C, 16'h030, 16'h03C, 16'h068, 16'h07C, 16'h0B8, 16'h0BC, 16'h0C8, 16'h0DC,
                   16'h180, 16'h1FC, 16'h22C, 16'h3FC, 16'h400, 16'h0FFC, 16'h3800, 16'h3FFC, 16'h4000,
                   16'h8000, 16'hFFFC};
      foreach (unmapped[n]) begin
        expect_resp(unmapped[n], 0, 3'd2, ERROR, "read outside the map");
        expect_resp(unmapped[n], 1, 3'd2, ERROR, "write outside the map");
      end
      expect_resp(CTRL, 1, 3'd0, ERROR, "byte write");
      expect_resp(CTRL, 1, 3'd1, ERROR, "halfword write");
      expect_resp(CTRL, 0, 3'd0, ERROR, "byte read");
      expect_resp(CTRL, 1, 3'd3, ERROR, "doubleword write");
      expect_resp(CTRL + 16'd1, 1, 3'd2, ERROR, "misaligned write");
      expect_resp(CTRL + 16'd2, 0, 3'd2, ERROR, "misaligned read");
      expect_resp(WIN_TX_TABLE + 16'd6, 1, 3'd2, ERROR, "misaligned table write");
      expect_reg(CTRL, 32'h0000_0A00, "CTRL after refused writes");
      reg_read(WIN_HIST + 16'h0104, old_word);
      expect_resp(WIN_HIST + 16'h0104, 1, 3'd2, ERROR, "write to the partner history");
      expect_resp(16'h2FFC, 1, 3'd2, ERROR, "write to the loopback history");
      reg_read(WIN_HIST + 16'h0104, new_word);
      if (new_word !== old_word) fail($sformatf("history word changed from 0x%08h to 0x%08h by a refused write", old_word, new_word));
      reg_write(ID, 0);
      expect_reg(ID, 32'h5457_0100, "ID after a write");
      reg_write(RX_RAW, 32'hFFFF_FFFF);
      expect_reg(RX_RAW, 0, "RX_RAW after a write");
      reg_write(KF_REJECTS, 32'hFFFF);
      expect_reg(KF_REJECTS, 0, "KF_REJECTS after a write");
    endtask

    static task automatic check_tables();
      logic [31:0] values[];
      logic [31:0] back[];
      values = new[256];
      for (int t = 0; t < 2; t++) begin
        foreach (values[n]) values[n] = $urandom();
        write_block(t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE, values);
        read_block(t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE, 256, back);
        foreach (values[n])
          if (back[n] !== values[n]) fail($sformatf("table %0d entry %0d reads 0x%08h, written 0x%08h", t, n, back[n], values[n]));
      end
    endtask

    static task automatic pps_at(input int c);
      int e;
      int want_epoch;
      int want_cycle;
      wait_ecycle(c);
      e = epoch;
      #2;
      pps_in = 1;
      want_cycle = (c + 1) % EPOCH;
      want_epoch = (c + 1 == EPOCH) ? e + 1 : e;
      wait_cycles(6);
      #2;
      pps_in = 0;
      expect_reg(PPS_EPOCH, want_epoch, $sformatf("PPS_EPOCH for a pulse driven in cycle %0d", c));
      expect_reg(PPS_CYCLE, want_cycle, $sformatf("PPS_CYCLE for a pulse driven in cycle %0d", c));

      // read the tag again an epoch later
      wait_epoch(want_epoch + 1, 300);
      expect_reg(PPS_EPOCH, want_epoch, $sformatf("PPS_EPOCH an epoch after a pulse driven in cycle %0d", c));
      expect_reg(PPS_CYCLE, want_cycle, $sformatf("PPS_CYCLE an epoch after a pulse driven in cycle %0d", c));
    endtask

    static task automatic check_pps_and_irq();
      logic [31:0] st;
      pps_at(100);
      reg_read(IRQ_STATUS, st);
      if (!st[PPS_BIT]) fail("IRQ_STATUS.PPS not set by a PPS edge");
      repeat (4) @(posedge hclk);
      if (irq !== 1'b0) fail("irq high with every interrupt disabled");
      reg_write(IRQ_ENABLE, 32'h20);
      repeat (4) @(posedge hclk);
      if (irq !== 1'b1) fail("irq low with IRQ_STATUS.PPS set and enabled");
      reg_write(IRQ_STATUS, 32'h20);
      repeat (4) @(posedge hclk);
      if (irq !== 1'b0) fail("irq still high after IRQ_STATUS.PPS was cleared");
      reg_read(IRQ_STATUS, st);
      if (st[PPS_BIT]) fail("IRQ_STATUS.PPS still set after writing 1 to it");
      pps_at(EPOCH - 1);
      reg_write(IRQ_STATUS, 32'h3F);
      reg_write(IRQ_ENABLE, 0);
    endtask

    // Schedules with clamped leads; lb_adc_en is checked every cycle
    static task automatic check_schedule();
      logic [31:0] st;
      lb_start_delay = 20;
      wait_ecycle(4000);
      set_schedule(1, 0, 2, 10);
      for (int n = 0; n < 3; n++) begin
        wait_ecycle(4000);
        reg_read(STATUS, st);
        if (st[4] !== is_cal(epoch)) fail($sformatf("STATUS.EPOCH_CAL is %b, expected %b", st[4], is_cal(epoch)));
        if (is_cal(epoch) && !st[1]) fail("STATUS.LB_RUNNING low in a calibration epoch");
        if (st[0]) fail("STATUS.RX_RUNNING high with CTRL.RX_EN clear");
        reg_read(EPOCH_COUNT, st);
        if (st != 32'(epoch)) fail($sformatf("EPOCH_COUNT reads %0d in epoch %0d", st, epoch));
      end
      set_schedule(1, 0, 1, 9000);
      wait_ecycle(4000);
      wait_ecycle(4000);
      reg_read(STATUS, st);
      if (!st[4]) fail("STATUS.EPOCH_CAL low with CAL_PERIOD 1");
      set_schedule(0, 0, 0, 256);
      wait_ecycle(4000);
      wait_ecycle(4000);
      reg_read(STATUS, st);
      if (st[4] || st[1]) fail($sformatf("STATUS 0x%02h with calibration off", st));
      reg_write(IRQ_STATUS, 32'h3F);
    endtask

    // Core reset in each cycle of a table write; the tables must stay intact
    static task automatic check_table_resets();
      logic [31:0] shadow[2][256];
      logic [31:0] values[];
      logic [31:0] back[];
      logic [31:0] got;
      logic [31:0] rd;
      int resp;
      int entry;
      int t;
      logic [31:0] fresh;
      values = new[256];
      for (int tt = 0; tt < 2; tt++) begin
        foreach (values[n]) begin
          values[n] = $urandom();
          shadow[tt][n] = values[n];
        end
        write_block(tt == 0 ? WIN_TX_TABLE : WIN_RX_TABLE, values);
      end
      for (int k = 0; k < 24; k++) begin
        entry = (k * 11 + 5) % 256;
        t = k % 2;
        fresh = $urandom();
        fork
          bus((t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * entry), 1, fresh, 3'd2, rd, resp);
          begin
            @(posedge hclk);
            repeat (k) @(posedge core_clk);
            #1.5;
            core_rst_n = 0;
          end
        join
        if (core_rst_n) wait (!core_rst_n);
        repeat (16) @(posedge core_clk);
        #1.5;
        core_rst_n = 1;
        wait (timing_known);
        repeat (8) @(posedge hclk);
        reg_read((t == 0 ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * entry), got);
        if (resp != OKAY && resp != ERROR)
          fail($sformatf("table write cut by a core reset %0d cycles in answered %0d", k, resp));
        if (resp == OKAY && got !== fresh)
          fail($sformatf("table %0d entry %0d reads 0x%08h after a write answered OKAY %0d cycles before a core reset, expected 0x%08h",
                         t, entry, got, k, fresh));
        if (got !== shadow[t][entry] && got !== fresh)
          fail($sformatf("table %0d entry %0d reads 0x%08h after a core reset %0d cycles into its write, expected 0x%08h or 0x%08h",
                         t, entry, got, k, shadow[t][entry], fresh));
        shadow[t][entry] = got;
      end
      for (int tt = 0; tt < 2; tt++) begin
        read_block(tt == 0 ? WIN_TX_TABLE : WIN_RX_TABLE, 256, back);
        foreach (back[n])
          if (back[n] !== shadow[tt][n])
            fail($sformatf("table %0d entry %0d reads 0x%08h after the reset series, expected 0x%08h", tt, n, back[n], shadow[tt][n]));
      end
    endtask

    static task automatic test_regs();
      note("reset values");
      check_reset_values();
      note("read and write");
      check_readback();
      note("error responses and read-only registers");
      check_errors();
      note("delay tables");
      check_tables();
      note("PPS time tag and interrupt");
      check_pps_and_irq();
      note("calibration schedule and loopback request");
      check_schedule();
      note("core reset in each cycle of a table write");
      check_table_resets();
    endtask

    // ----------------------------------------------------------------
    // sustained workload

    static task automatic test_workload();
      int epochs_long;
      int epochs_mixed;
      realtime idle_start;
      logic [31:0] st;
      epochs_long = 17;
      epochs_mixed = 6;
      void'($value$plusargs("long=%d", epochs_long));
      void'($value$plusargs("mixed=%d", epochs_mixed));
      ctrl_shift = 9;
      block_n = 2;
      set_signal(RX, '{sel: 16'h0A5, delay: 24, frac: 0, freq: 0, phase: 0, amp: 500, seed: 16'hACE1});
      set_signal(LB, '{sel: 16'h1C3, delay: 17, frac: 0, freq: 0, phase: 0, amp: 500, seed: 16'h5A5A});
      set_channel(RX, 0, 0, 16'h0A5);
      set_channel(LB, 0, 0, 16'h1C3);
      reg_write(IRQ_ENABLE, 1);
      reg_write(KF_Q_OFFSET, 32'h40);
      reg_write(KF_Q_OFFSET + 16'd4, 32'h40);
      reg_write(KF_Q_OFFSET + 16'd8, 32'h10);
      reg_write(KF_CTRL, 3);
      measure_solution = 1;
      note("both channels, calibration every other epoch, blocks of 2");
      start_ranging(1, 1, 2, 256);
      follow_epochs(epochs_mixed + 1, int'(range_start / EPOCH));
      note("partner channel alone, blocks of 16");
      wait_ecycle(4000);
      block_n = 16;
      set_schedule(0, 1, 0, 256);
      follow_epochs(epochs_long, 0);
      note("idle window");
      wait_ecycle(4000);
      set_schedule(0, 0, 0, 256);
      wait_ecycle(0);
      idle_start = $realtime;
      wait_ecycle(2600);
      reg_write(IRQ_STATUS, 32'h3F);
      wait_ecycle(2600);
      reg_read(STATUS, st);
      if (st[1:0] != 0) fail($sformatf("STATUS 0x%02h with ranging off", st));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      $display("FIGURE samples_per_epoch %0d", fewest_samples);
      $display("FIGURE solution_cycles %0d", solution_worst);
      note($sformatf("%0d partner and %0d loopback epochs checked, %0d and %0d blocks, %0d solutions timed",
                     epochs_checked[RX], epochs_checked[LB], blocks_checked[RX], blocks_checked[LB], solutions));
      if (fewest_samples < EPOCH) fail($sformatf("a valid epoch accumulated %0d samples, fewer than %0d", fewest_samples, EPOCH));
      if (solution_worst > 2000) fail($sformatf("a solution took %0d core cycles from the epoch end", solution_worst));
      if (solutions < epochs_long + epochs_mixed) fail($sformatf("only %0d solution interrupts timed", solutions));
    endtask

    // ----------------------------------------------------------------
    // pin-to-accumulator latency from impulses at an epoch start

    // An I impulse lands in the epoch before, a Q impulse in the epoch itself
    static task automatic impulse_outcome(input int c, input int e, output int read_latency);
      logic [31:0] newest;
      logic [31:0] earlier[];
      logic [31:0] later[];
      int slot;
      bit i_before;
      bit q_before;
      bit i_after;
      bit q_after;
      string name;
      name = c ? "LB" : "RX";
      reg_read(RX_NEWEST + 16'(4 * c), newest);
      slot = int'(newest[3:0]);
      if (newest[31:16] !== 16'(e)) fail($sformatf("%s NEWEST holds epoch %0d, expected %0d", name, newest[31:16], e));
      read_block(WIN_HIST + 16'(c * 16'h1000) + 16'(((slot + 15) % 16) * 256), NUM_TAPS, earlier);
      read_block(WIN_HIST + 16'(c * 16'h1000) + 16'(slot * 256), NUM_TAPS, later);
      i_before = 0;
      q_before = 0;
      i_after = 0;
      q_after = 0;
      for (int k = 0; k < taps; k++) begin
        if (word_i(earlier[k]) != 0) i_before = 1;
        if (word_q(earlier[k]) != 0) q_before = 1;
        if (word_i(later[k]) != 0) i_after = 1;
        if (word_q(later[k]) != 0) q_after = 1;
        if (word_i(earlier[k]) != 0 && word_i(earlier[k]) != 4 && word_i(earlier[k]) != -4)
          fail($sformatf("%s tap %0d holds I %0d for one impulse of 63, expected +-4", name, k, word_i(earlier[k])));
      end

      // sample m = C0 - 7 carries I and m = C0 - 6 carries Q
      if (i_before && q_after && !q_before && !i_after) read_latency = 6;
      else if (i_before && q_before) read_latency = 5;
      else if (i_after && q_after) read_latency = 7;
      else read_latency = -1;
      note($sformatf("%s impulses: I in epoch %0d %b, Q in epoch %0d %b, I in epoch %0d %b, Q in epoch %0d %b",
                     name, e - 1, i_before, e - 1, q_before, e, i_after, e, q_after));
    endtask

    static task automatic test_latency();
      int rx_read;
      int lb_read;
      int boundary;
      signal_t silent;
      silent = '{sel: 1, delay: 0, frac: 0, freq: 0, phase: 0, amp: 0, seed: 0};
      set_signal(RX, silent);
      set_signal(LB, silent);
      set_channel(RX, 0, 0, 1);
      set_channel(LB, 0, 0, 1);
      start_ranging(1, 0, 0, 256);
      boundary = int'(range_start / EPOCH) + 1;
      u_rx_adc.impulse = 1;
      u_rx_adc.impulse_value = 511;
      u_rx_adc.impulse_m = longint'(boundary) * EPOCH - 7;
      u_rx_adc.impulse_m2 = longint'(boundary) * EPOCH - 6;
      note($sformatf("receive impulses at samples %0d and %0d", u_rx_adc.impulse_m, u_rx_adc.impulse_m2));
      wait_epoch(boundary, 4000);
      set_schedule(1, 1, 1, 256);
      wait_epoch(boundary + 1, 2600);
      impulse_outcome(RX, boundary, rx_read);

      // two calibration epochs in a row from boundary + 2
      u_lb_adc.impulse = 1;
      u_lb_adc.impulse_value = 511;
      u_lb_adc.impulse_m = longint'(boundary + 3) * EPOCH - 7;
      u_lb_adc.impulse_m2 = longint'(boundary + 3) * EPOCH - 6;
      note($sformatf("loopback impulses at samples %0d and %0d", u_lb_adc.impulse_m, u_lb_adc.impulse_m2));
      wait_epoch(boundary + 4, 2600);
      if (!is_cal(boundary + 2) || !is_cal(boundary + 3)) fail("the loopback impulses did not fall between calibration epochs");
      impulse_outcome(LB, boundary + 3, lb_read);

      note($sformatf("FIFO read register in cycle m + %0d (receive) and m + %0d (loopback), occupancy 3", rx_read, lb_read));
      if (rx_read < 0 || lb_read < 0) fail("an impulse pair did not split across the epoch start");
      if (rx_read != lb_read) fail($sformatf("latency differs between ports: %0d and %0d", rx_read, lb_read));
      if (rx_read + 4 - 3 > 8)
        fail($sformatf("pin-to-accumulator latency %0d cycles beyond the occupancy, limit 8", rx_read + 4 - 3));
      else
        note($sformatf("pin-to-accumulator latency %0d cycles beyond the occupancy on both ports", rx_read + 4 - 3));
    endtask

    // Window reads of the table entries in use, rewrites of them with the same values, and
    // history reads, while the discriminator runs
    static task automatic window_traffic();
      logic [31:0] rd;
      int resp;
      int i;
      int n;
      while (window_traffic_on) begin
        wait_ecycle(0);
        n = 0;
        while (window_traffic_on && ecycle < 1500) begin
          i = ((temp_index >> 8) & 255) + n % 2;
          bus((n % 4 < 2 ? WIN_TX_TABLE : WIN_RX_TABLE) + 16'(4 * i), 0, 0, 3'd2, rd, resp);
          if (resp != OKAY || rd !== tab[n % 4 < 2 ? 0 : 1][i])
            fail($sformatf("window read of table entry %0d answered %0d with 0x%08h during a discriminator run", i, resp, rd));
          bus((n % 4 < 2 ? WIN_RX_TABLE : WIN_TX_TABLE) + 16'(4 * i), 1, tab[n % 4 < 2 ? 1 : 0][i], 3'd2, rd, resp);
          if (resp != OKAY) fail($sformatf("window write of table entry %0d answered %0d during a discriminator run", i, resp));
          bus(WIN_HIST + 16'(((n / 4) % 2) * 16'h1000) + 16'(4 * (n % 64)), 0, 0, 3'd2, rd, resp);
          if (resp != OKAY) fail($sformatf("window read of a history answered %0d during a discriminator run", resp));
          n++;
        end
      end
    endtask

    // Words above the bank in slots 1 and 8 of both histories, in each of their four macros
    static task automatic read_upper_taps(output logic [31:0] words[32]);
      int resp;
      int slot;
      for (int n = 0; n < 32; n++) begin
        slot = (n / 8) % 2 ? 8 : 1;
        bus(WIN_HIST + 16'((n / 16) * 16'h1000) + 16'(slot * 256) + 16'(4 * (NUM_TAPS + (n % 8) * 4 + n % 4)),
            0, 0, 3'd2, words[n], resp);
        if (resp != OKAY) fail($sformatf("history read above the bank answered %0d", resp));
      end
    endtask

    // ----------------------------------------------------------------
    // loopback clock restarts: phases, leads and a late start

    static task automatic test_lb_restart();
      real lags[4];
      int leads[4];
      int delays[4];
      int first;
      int v;
      int e;
      int last_cal;
      int first_cal;
      int raws[$];
      logic [31:0] got;
      logic [31:0] upper[32];
      logic [31:0] upper_later[32];
      lags = '{1.3, 6.1, 9.7, 4.0};
      leads = '{64, 256, 1000, 300};
      delays = '{30, 200, 5, 320};
      ctrl_shift = 10;
      set_signal(RX, '{sel: 16'h001, delay: 12, frac: 0, freq: 32'h0040_0000, phase: 0, amp: 300, seed: 16'h1357});
      set_signal(LB, '{sel: 16'h2A5, delay: 20, frac: 1, freq: 32'hFF00_0000, phase: 32'h8000_0000, amp: 220, seed: 16'h5A5A});
      set_channel(RX, 32'h0040_0000, 0, 16'h001);
      set_channel(LB, 32'hFF00_0000, 0, 16'h2A5);
      read_upper_taps(upper);
      start_ranging(1, 1, 2, leads[0]);
      write_wide_tables(16'h5A6B, 32'h6A5C_3E91, 32'h95A3_C16E, 32'h0F1E_2D3C, 32'hF0E1_D2C3);
      window_traffic_on = 1;
      fork
        window_traffic();
      join_none
      first = int'(range_start / EPOCH);
      v = 0;
      delays[3] = leads[3] + 20;
      last_cal = -1;
      first_cal = -1;
      forever begin
        wait_ecycle(2000);

        // LB_LEAD is written a whole epoch ahead of the request it sets. The first calibration
        // epoch is recorded invalid whatever its start, since the loopback flag is still set from
        // the replicas' hold.
        if (first_cal < 0 && is_cal(epoch + 1)) begin
          first_cal = epoch + 1;
          note($sformatf("calibration epoch %0d: first after the start, invalid by the loopback move flag", first_cal));
        end else if (v < 4 && is_cal(epoch + 1)) begin
          lb_lag_ns = lags[v];
          lb_start_delay = delays[v];
          if (delays[v] > leads[v] - 32) expect_valid_override[epoch + 1] = 0;
          note($sformatf("calibration epoch %0d: lead %0d, ADC start %0d cycles after the request, lag %0.1f ns",
                         epoch + 1, lead_of[epoch], delays[v], lags[v]));
          last_cal = epoch + 1;
          v++;
          if (v < 4) begin
            reg_write(LB_LEAD, leads[v]);
            m_lb_lead = leads[v];
          end
        end
        check_last_epoch(first);
        e = epoch - 1;
        if (is_cal(e) && want_of(e, first) == 1) begin
          reg_read(16'h090, got);
          raws.push_back(int'(got));
        end
        if (e == last_cal && v == 4) break;
      end
      foreach (raws[n])
        if (raws[n] != raws[0]) fail($sformatf("loopback raw delay %0d after restart %0d, %0d after the first", raws[n], n, raws[0]));
      note($sformatf("%0d on-time restarts gave the loopback raw delay %0.4f samples", raws.size(), real'(raws[0]) / 256.0));
      ranging_off_and_on(first, raws[0]);

      // nothing writes the tap slots above the bank, so dumps leave them as they were
      note("history words above the bank after slots 1 and 8 were dumped");
      if (newest_slot[RX] < 8 || newest_slot[LB] < 8)
        fail($sformatf("slot 8 not yet dumped (newest %0d and %0d)", newest_slot[RX], newest_slot[LB]));
      read_upper_taps(upper_later);
      foreach (upper[n])
        if (upper_later[n] !== upper[n])
          fail($sformatf("%s slot %0d word %0d above the bank changed from 0x%08h to 0x%08h", n / 16 ? "LB" : "RX",
                         (n / 8) % 2 ? 8 : 1, n % 8, upper[n], upper_later[n]));
    endtask

    // Ranging off and on again inside the epoch before a calibration epoch. The loopback replica
    // is slewed by 8 samples two epochs ahead and stands still (rate 0) in that epoch, so its
    // delay line holds one known chip, which differs from the chip of its generator in reset.
    // Both slews set bit 11 of the replica phase.
    static task automatic ranging_off_and_on(input int first, input int lb_raw);
      int f;
      logic [31:0] got;
      lb_start_delay = 20;
      lb_lag_ns = 4.0;
      reg_write(LB_LEAD, 256);
      m_lb_lead = 256;
      f = epoch + 4;
      if (!is_cal(epoch + 1)) fail("ranging off and on: the schedule is not in step");
      note($sformatf("ranging off and on in epoch %0d, before calibration epoch %0d", f, f + 1));

      // slew the partner replica during a calibration epoch
      reg_write(RX_CODE_SLEW, 8);
      add_slew(RX, longint'(f - 3) * EPOCH, 8, 1);

      // slew the loopback replica, then stop it for the whole epoch
      wait_epoch(f - 3, 2000);
      reg_write(LB_CODE_SLEW, 8);
      add_slew(LB, longint'(f - 2) * EPOCH, 8, 1);
      check_last_epoch(first);
      wait_ecycle(2000);
      check_last_epoch(first);
      wait_ecycle(2000);
      reg_write(LB_CODE_RATE, 0);
      add_slew(LB, longint'(f) * EPOCH, EPOCH, 0);
      check_last_epoch(first);
      wait_ecycle(2000);
      check_last_epoch(first);
      reg_read(LB_RAW, got);
      if (int'(got) != lb_raw) fail($sformatf("loopback raw delay %0d with the replica slewed by 8, expected %0d", got, lb_raw));

      // turn ranging off and on again; the partner epoch is cut
      if (epoch != f) fail($sformatf("ranging off and on: checks ran into epoch %0d", epoch));
      no_reference[f] = 1;
      exact_line[f + 1] = 1;
      set_enables(0, 0);
      held_start = range_start;
      held_at = cycle;
      wait_ecycle(4000);
      reg_write(LB_CODE_RATE, 32'h4000_0000);
      set_enables(1, 1);
      range_start = longint'(f + 1) * EPOCH;
      if (epoch != f) fail($sformatf("ranging off and on: writes ran into epoch %0d", epoch));

      // the calibration epoch, and epochs until slot 8 of the loopback history is dumped
      follow_epochs(5, first);
      reg_read(LB_RAW, got);
      if (int'(got) != lb_raw) fail($sformatf("loopback raw delay %0d after ranging off and on, expected %0d", got, lb_raw));
    endtask

    // ----------------------------------------------------------------
    // ADC clocks off core_clk's frequency

    static task automatic drift_epochs(input int count, input int want_valid);
      int e;
      int want;
      for (int n = 0; n < count; n++) begin
        wait_ecycle(2600);
        e = epoch - 1;
        want = want_valid;
        if (want == 1 && flag_invalid.exists(e) && flag_invalid[e]) want = 0;
        occ_of[is_cal(e) ? LB : RX][e] = -1;
        check_epoch(e, want);
        check_status(e, invalid_irq_of(e, want));
      end
    endtask

    static task automatic test_drift();
      ctrl_shift = 9;
      reference_on = 0;
      set_signal(RX, '{sel: 16'h0A5, delay: 12, frac: 0, freq: 0, phase: 0, amp: 500, seed: 0});
      set_signal(LB, '{sel: 16'h1C3, delay: 12, frac: 0, freq: 0, phase: 0, amp: 500, seed: 0});
      set_channel(RX, 0, 0, 16'h0A5);
      set_channel(LB, 0, 0, 16'h1C3);
      u_rx_adc.follow_edges();
      u_lb_adc.by_edge = 1;
      u_rx_adc.retime(core_period / (1.0 + 244e-6));
      u_lb_adc.period_ns = core_period / (1.0 - 244e-6);
      note("receive 244 ppm fast, loopback 244 ppm slow");
      start_ranging(1, 1, 2, 256);
      drift_epochs(1, 0);
      drift_epochs(4, 1);
      if (fewest_samples < EPOCH - 2)
        fail($sformatf("a valid epoch at 244 ppm has a peak of only %0d samples: its latency changed inside the epoch", fewest_samples));
      note("receive 244 ppm slow, loopback 244 ppm fast");
      wait_ecycle(4000);
      u_rx_adc.retime(core_period / (1.0 - 244e-6));
      u_lb_adc.period_ns = core_period / (1.0 + 244e-6);
      drift_epochs(1, 2);
      drift_epochs(3, 1);
      if (fewest_samples < EPOCH - 2)
        fail($sformatf("a valid epoch at 244 ppm has a peak of only %0d samples", fewest_samples));
      note("both 600 ppm off: every epoch must be flagged");
      wait_ecycle(4000);
      u_rx_adc.retime(core_period / (1.0 + 600e-6));
      u_lb_adc.period_ns = core_period / (1.0 - 600e-6);
      drift_epochs(1, 2);
      drift_epochs(2, 0);
      $display("FIGURE drift_peak_samples %0d", fewest_samples);
    endtask

    // ----------------------------------------------------------------
    // the reference model's scenarios

    // Writes that the bench mirrors for its schedule checks
    static task automatic mirrored_write(input logic [15:0] addr, input logic [31:0] data);
      reg_write(addr, data);
      case (addr)
        CTRL: begin
          m_rx_en = data[0];
          m_cal_en = data[1];
          block_n = int'(data[7:4]) + 1;
        end
        CAL_PERIOD: m_cal_period = int'(data[15:0]);
        LB_LEAD: m_lb_lead = int'(data[15:0]);
        RX_CODE_SLEW: if (data[12:0] != 0) add_slew(RX, longint'(epoch + 1) * EPOCH, int'(data[12:0]), 1);
        LB_CODE_SLEW: if (data[12:0] != 0) add_slew(LB, longint'(epoch + 1) * EPOCH, int'(data[12:0]), 1);
        KF_CTRL: begin
          m_kf_en = data[0];
          if (data[1]) load_of[epoch] = 1;
        end
        PARTNER_EPOCH: pair_tag_of[epoch] = data;
        default: ;
      endcase
    endtask

    static function automatic logic [31:0] scenario_word(input int address);
      return scenario[address][31:0];
    endfunction

    static function automatic signal_t scenario_signal(input int base);
      signal_t s;
      s.sel = int'(scenario_word(base));
      s.delay = int'(scenario_word(base + 1));
      s.frac = int'(scenario_word(base + 2));
      s.freq = scenario_word(base + 3);
      s.phase = scenario_word(base + 4);
      s.amp = int'(scenario_word(base + 5));
      s.seed = scenario_word(base + 6);
      return s;
    endfunction

    // Compare one register with the record, where the record says so
    static task automatic expect_record(input logic [15:0] addr, input int e, input int word, input bit strict,
                                        input string what);
      logic [31:0] got;
      logic [31:0] want;
      want = scenario_word(12'h400 + 32 * e + word);
      reg_read(addr, got);
      if (got !== want) begin
        if (strict) fail($sformatf("%s after epoch %0d reads 0x%08h, the model gives 0x%08h", what, e, got, want));
        else note($sformatf("guide only: %s after epoch %0d reads 0x%08h, the model gives 0x%08h", what, e, got, want));
      end
    endtask

    // Give the ports the occupancy that the model assumed for an epoch. The clock loses or gains
    // one edge in the last cycle before the epoch start, which the buffer sees in the cycle after.
    static task automatic slip_for(input int port, input int e, input int occ);
      longint at;
      at = longint'(e) * EPOCH - 1;
      if (port == RX) begin
        if (occ == 2) u_rx_adc.skip_cycle = at;
        if (occ == 4) u_rx_adc.extra_cycle = at;
      end else begin
        if (occ == 2) u_lb_adc.skip_cycle = at;
        if (occ == 4) u_lb_adc.extra_cycle = at;
      end
    endtask

    // Check one epoch's record against the model
    static task automatic check_case_epoch(input string name, input int d, input bit strict);
      logic [32:0] flags;
      logic [31:0] newest;
      logic [31:0] slot_word;
      logic [31:0] st;
      logic [31:0] words[];
      int c;
      int slot;
      int differ;
      bit tight;
      string label;
      flags = scenario[12'h400 + 32 * d + 1];
      if (scenario[12'h400 + 32 * d] !== 33'(d)) fail($sformatf("case %s: record %0d holds epoch %0d", name, d, scenario[12'h400 + 32 * d]));
      if (flags[0] !== is_cal(d)) fail($sformatf("case %s: epoch %0d calibration %b, the schedule gives %b", name, d, flags[0], is_cal(d)));
      c = flags[0] ? LB : RX;

      // an idle epoch leaves no record and starts no filter run
      if (!flags[19]) begin
        reg_read(IRQ_STATUS, st);
        if (st[5:0] & 6'h1F) fail($sformatf("case %s: IRQ_STATUS 0x%02h after idle epoch %0d", name, st, d));
        reg_write(IRQ_STATUS, st);
        block_formed = '{0, 0};
        return;
      end

      reg_read(RX_NEWEST + 16'(4 * c), newest);
      slot = int'(newest[3:0]);
      if (newest[31:16] !== 16'(d)) fail($sformatf("%s_NEWEST holds epoch %0d after epoch %0d", c ? "LB" : "RX", newest[31:16], d));
      reg_read((c == RX ? RX_SLOT : LB_SLOT) + 16'(4 * slot), slot_word);
      if (slot_word[3] !== flags[1])
        fail($sformatf("case %s: epoch %0d recorded valid %b, the model gives %b", name, d, slot_word[3], flags[1]));
      if (int'(slot_word[2:0]) != (c == RX ? int'(flags[6:4]) : int'(flags[10:8])))
        fail($sformatf("case %s: epoch %0d occupancy %0d, the model gives %0d", name, d, slot_word[2:0],
                       c == RX ? flags[6:4] : flags[10:8]));
      reg_read(IRQ_STATUS, st);
      block_formed = '{st[RX_MEAS_BIT] === 1'b1, st[LB_MEAS_BIT] === 1'b1};
      if (!st[SOLUTION]) fail($sformatf("case %s: no SOLUTION after epoch %0d", name, d));
      if (st[RX_MEAS_BIT] !== flags[16] || st[LB_MEAS_BIT] !== flags[17] || st[PARTNER_REJECT] !== flags[18])
        fail($sformatf("case %s: IRQ_STATUS 0x%02h after epoch %0d, the model raises RX_MEAS %b LB_MEAS %b PARTNER_REJECT %b",
                       name, st, d, flags[16], flags[17], flags[18]));
      if (st[EPOCH_INVALID] !== !flags[1])
        fail($sformatf("case %s: IRQ_STATUS.EPOCH_INVALID %b after epoch %0d recorded valid %b", name, st[EPOCH_INVALID], d, flags[1]));
      reg_write(IRQ_STATUS, st);
      for (int m = 0; m < 2; m++) begin
        if (block_formed[m]) begin
          check_block_span(m, d, block_n, $sformatf("case %s", name));
          blocks_checked[m]++;
        end
      end
      check_ring_reach(name, d, st[PARTNER_REJECT]);

      check_valid_run(c, newest, flags[1], d);
      for (int w = 0; w < record_words; w++) begin
        tight = strict || (record_regs[w] != RX_PEAK && record_regs[w] != RX_POWER &&
                           record_regs[w] != 16'h098 && record_regs[w] != 16'h09C);
        label = record_names[w];
        expect_record(record_regs[w], d, w + 2, tight, label);
      end
      if (!expected_words[64 * d][32]) begin
        differ = 0;
        read_block(WIN_HIST + 16'(c * 16'h1000) + 16'(slot * 256), NUM_TAPS, words);
        for (int k = 0; k < taps; k++) begin
          if (words[k] !== expected_words[64 * d + k][31:0]) begin
            differ++;
            if (strict && differ <= 4)
              fail($sformatf("case %s: epoch %0d tap %0d reads I %0d Q %0d, the model gives I %0d Q %0d", name, d, k,
                             word_i(words[k]), word_q(words[k]), word_i(expected_words[64 * d + k][31:0]),
                             word_q(expected_words[64 * d + k][31:0])));
          end
        end
        if (differ > 0) begin
          if (strict) fail($sformatf("case %s: epoch %0d has %0d of %0d taps unlike the model", name, d, differ, NUM_TAPS));
          else note($sformatf("guide only: epoch %0d has %0d taps unlike the model", d, differ));
        end
      end
    endtask

    // Follow the partner blocks that the filter's ring holds, and judge a pair taken by the run
    // after epoch d by its reach: it must name one of the 32 newest partner blocks.
    static task automatic check_ring_reach(input string name, input int d, input logic rejected);
      int place;
      bit kf_en;
      kf_en = kf_en_at_end.exists(d) && kf_en_at_end[d];
      if (kf_en && block_formed[RX]) partner_blocks.push_back(d);
      if (kf_en && pair_tag_of.exists(d)) begin
        place = 0;
        for (int n = partner_blocks.size() - 1; n >= 0 && n >= partner_blocks.size() - 32; n--) begin
          if (32'(partner_blocks[n]) == pair_tag_of[d]) begin
            place = partner_blocks.size() - n;
            break;
          end
        end
        if (place == 0) begin
          note($sformatf("case %s: pair tagged %0d after epoch %0d names no partner block of the ring", name,
                         pair_tag_of[d], d));
          if (rejected !== 1'b1) fail($sformatf("case %s: pair tagged %0d after epoch %0d was not rejected", name, pair_tag_of[d], d));
        end else begin
          note($sformatf("case %s: pair tagged %0d after epoch %0d names the partner block %0d from the newest", name,
                         pair_tag_of[d], d, place));
          if (rejected !== 1'b0) fail($sformatf("case %s: pair tagged %0d after epoch %0d was rejected", name, pair_tag_of[d], d));
        end
      end
      if (load_of.exists(d)) partner_blocks.delete();
    endtask

    static task automatic run_case(input string name);
      int last;
      int setups;
      int timed;
      int next_timed;
      logic [32:0] flags;
      logic [31:0] st;
      bit strict;
      foreach (scenario[n]) scenario[n] = {1'b1, 32'd0};
      foreach (expected_words[n]) expected_words[n] = {1'b1, 32'd0};
      partner_blocks.delete();
      pair_tag_of.delete();
      load_of.delete();
      for (int c = 0; c < 2; c++) begin
        slew_start[c].delete();
        slew_len[c].delete();
        slew_moves[c].delete();
      end
      $readmemh({"tests/cases/", name, ".hex"}, scenario);
      $readmemh({"tests/cases/", name, "_history.hex"}, expected_words);
      if (scenario[0][32] || scenario[0] != NUM_TAPS || scenario[12'h012] != 3) begin
        fail($sformatf("case %s: file missing or made for NUM_TAPS %0d and read latency %0d", name,
                       scenario_word(0), scenario_word(12'h012)));
        return;
      end
      last = int'(scenario_word(1));
      setups = int'(scenario_word(2));
      timed = int'(scenario_word(3));
      strict = (name != "occupancy");
      note($sformatf("case %s: %0d epochs, %0d setup and %0d timed writes", name, last, setups, timed));

      // start from a core reset with both generators on their signals
      set_signal(RX, scenario_signal(4));
      set_signal(LB, scenario_signal(12'h00B));
      u_lb_adc.stop();
      m_cal_en = 0;
      m_cal_period = 0;
      m_lb_lead = 256;
      core_reset(20);
      newest_slot = '{-1, -1};
      valid_streak = '{0, 0};
      reg_write(IRQ_ENABLE, 1);
      for (int n = 0; n < setups; n++) mirrored_write(scenario_word(12'h100 + 2 * n), scenario_word(12'h101 + 2 * n));
      if (epoch != 0 || ecycle >= 8000) fail($sformatf("case %s: setup writes ran into cycle %0d of epoch %0d", name, ecycle, epoch));

      // receive slips for the occupancies that the model assumed
      for (int e = 1; e <= last; e++) begin
        flags = scenario[12'h400 + 32 * e + 1];
        slip_for(RX, e, int'(flags[6:4]));
        occ_of[RX][e] = int'(flags[6:4]);
        occ_of[LB][e] = int'(flags[10:8]);
      end
      measure_solution = 1;

      next_timed = 0;
      for (int e = 1; e <= last + 1; e++) begin
        wait_epoch(e, 2000);

        // epoch 0 ends with ranging on and its buffer not yet running
        if (e == 1) begin
          reg_read(IRQ_STATUS, st);
          if (!st[SOLUTION] || !st[EPOCH_INVALID])
            fail($sformatf("case %s: IRQ_STATUS 0x%02h after epoch 0, expected SOLUTION and EPOCH_INVALID", name, st));
          reg_write(IRQ_STATUS, st);
        end else begin
          check_case_epoch(name, e - 1, strict);
        end

        // loopback slips go on the loopback clock once it runs
        if (e + 1 <= last) begin
          flags = scenario[12'h400 + 32 * (e + 1) + 1];
          slip_for(LB, e + 1, int'(flags[10:8]));
        end

        // timed writes of this epoch
        while (next_timed < timed && int'(scenario_word(12'h200 + 3 * next_timed)) == e) begin
          mirrored_write(scenario_word(12'h201 + 3 * next_timed), scenario_word(12'h202 + 3 * next_timed));
          next_timed++;
        end
        if (ecycle >= 8000 && e <= last) fail($sformatf("case %s: timed writes ran into cycle %0d of epoch %0d", name, ecycle, e));
      end
      u_rx_adc.skip_cycle = -1;
      u_rx_adc.extra_cycle = -1;
      u_lb_adc.skip_cycle = -1;
      u_lb_adc.extra_cycle = -1;
      note($sformatf("case %s done", name));
    endtask

    static task automatic test_cases();
      string list;
      string names[$];
      list = "near";
      void'($value$plusargs("cases=%s", list));
      split_list(list, names);
      foreach (names[n]) run_case(names[n]);
      $display("FIGURE solution_cycles %0d", solution_worst);
    endtask

    // ----------------------------------------------------------------
    // replica moves, restarts and idle epochs

    // Clear the bench's view of the design and reset the core, between the tests of one run
    static task automatic fresh_start();
      note("core reset before the next test");
      window_traffic_on = 0;
      traffic_on = 0;
      wait (!u_ahb.busy);
      u_lb_adc.stop();
      lb_auto = 1;
      lb_start_delay = 20;
      lb_lag_ns = 4.0;
      set_over_range(RX, 0);
      set_over_range(LB, 0);
      u_rx_adc.skip_cycle = -1;
      u_rx_adc.extra_cycle = -1;
      u_lb_adc.skip_cycle = -1;
      u_lb_adc.extra_cycle = -1;
      ctrl_shift = 10;
      block_n = 1;
      temp_index = 0;
      reference_on = 1;
      range_start = -1;
      held_at = -1;
      held_start = -1;
      no_reference.delete();
      for (int c = 0; c < 2; c++) begin
        slew_start[c].delete();
        slew_len[c].delete();
        slew_moves[c].delete();
      end
      idle_watch.delete();
      core_reset(20);
      newest_slot = '{-1, -1};
      valid_run = '{0, 0};
      valid_streak = '{0, 0};
    endtask

    // Read the filter's state and covariance: x_o, x_r, x_h, then P_oo .. P_rh
    static task automatic read_filter(output logic [31:0] values[9]);
      for (int n = 0; n < 9; n++) reg_read(KF_X_OFFSET + 16'(4 * n), values[n]);
    endtask

    static function automatic logic [31:0] sat_add(input logic [31:0] p, input longint term);
      longint sum;
      sum = longint'($signed(p)) + term;
      if (sum > 64'sh7FFF_FFFF) return 32'h7FFF_FFFF;
      if (sum < -64'sh8000_0000) return 32'h8000_0000;
      return 32'(sum);
    endfunction

    // The diagonal after a run that made only its time update over g epochs
    static task automatic expect_time_update(input logic [31:0] previous[9], input logic [31:0] q[3], input int g,
                                             input string what);
      logic [31:0] after[9];
      logic [31:0] want;
      string names[9];
      names = '{"KF_X_OFFSET", "KF_X_RANGE", "KF_X_HW", "KF_P_OO", "KF_P_RR", "KF_P_HH", "KF_P_OR", "KF_P_OH", "KF_P_RH"};
      read_filter(after);
      for (int n = 0; n < 9; n++) begin
        want = previous[n];
        if (n >= 3 && n < 6) want = sat_add(previous[n], longint'(g) * longint'($signed(q[n - 3])));
        if (after[n] !== want)
          fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h (g = %0d)", what, names[n], after[n], want, g));
      end
    endtask

    // An RX_CODE_SLEW that runs in a calibration epoch and an LB_CODE_SLEW that runs in a
    // partner epoch; no block may span either move
    static task automatic test_slew_cross();
      if (!cal_rule_of(10, 9) || cal_rule_of(10, 25))
        fail("slew_cross: epoch 9 must be a calibration epoch and epoch 25 a partner epoch");
      note("slew_cross: rx slew of 100 in calibration epoch 9, lb slew of 12 in partner epoch 25");
      run_case("slew_cross");
      note($sformatf("slew_cross: %0d rx and %0d lb blocks checked for spans", blocks_checked[RX], blocks_checked[LB]));
    endtask

    static function automatic bit cal_rule_of(input int period, input int n);
      return n % period == period - 1;
    endfunction

    // CAL_EN cleared in cycle 100 of the epoch before a scheduled calibration epoch, with
    // RX_EN clear. The calibration epoch still runs, on replicas that start from phase 0.
    static task automatic test_cal_clear();
      logic [31:0] q[3];
      logic [31:0] previous[9];
      logic [31:0] lb_meas_epoch;
      logic [31:0] lb_raw;
      logic [31:0] got;
      logic [31:0] st;
      int lb_blocks;
      int x;
      int never;
      never = 1 << 30;
      ctrl_shift = 10;
      block_n = 1;
      set_signal(RX, '{sel: 16'h001, delay: 12, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h1234});
      set_signal(LB, '{sel: 16'h2A5, delay: 18, frac: 0, freq: 32'h0080_0000, phase: 0, amp: 220, seed: 16'h4321});
      set_channel(RX, 0, 0, 16'h001);
      set_channel(LB, 32'h0080_0000, 0, 16'h2A5);
      q = '{32'h0000_0400, 32'h0000_0300, 32'h0000_0200};
      for (int n = 0; n < 3; n++) reg_write(KF_Q_OFFSET + 16'(4 * n), q[n]);
      reg_write(KF_CTRL, 3);
      m_kf_en = 1;
      note("cal_clear: calibration only, every third epoch, blocks of 1");
      start_ranging(0, 1, 3, 256);

      // a loopback measurement, then stop in the epoch before the next calibration epoch but one
      lb_blocks = blocks_checked[LB];
      do check_last_epoch(never); while (blocks_checked[LB] == lb_blocks || !cal_rule(epoch + 2));
      reg_read(LB_RAW, lb_raw);
      reg_read(16'h0AC, lb_meas_epoch);
      x = epoch + 2;
      wait_epoch(x - 1, 100);
      if (!is_cal(x)) fail($sformatf("cal_clear: epoch %0d is not a calibration epoch", x));
      note($sformatf("cal_clear: CAL_EN cleared in cycle %0d of epoch %0d, before calibration epoch %0d", ecycle, x - 1, x));
      set_enables(0, 0);
      held_start = range_start;
      held_at = cycle;
      range_start = longint'(x) * EPOCH;

      // the receive epoch before it, and the filter as it stands before the calibration epoch's run
      check_last_epoch(never);
      check_last_epoch(never);
      if (epoch != x) fail($sformatf("cal_clear: checks ran into epoch %0d", epoch));
      read_filter(previous);

      // the calibration epoch: recorded invalid, no measurement, a time update only
      wait_epoch(x + 1, 2600);
      if (!flag_invalid.exists(x) || !flag_invalid[x]) fail($sformatf("cal_clear: the move flag mirror leaves epoch %0d valid", x));
      check_epoch(x, want_of(x, never));
      check_status(x, invalid_irq_of(x, want_of(x, never)));
      expect_reg(16'h0AC, lb_meas_epoch, "LB_MEAS_EPOCH after the calibration epoch");
      expect_reg(LB_RAW, lb_raw, "LB_RAW after the calibration epoch");
      expect_reg(KF_EPOCH, x, "KF_EPOCH after the calibration epoch");
      expect_time_update(previous, q, 1, $sformatf("cal_clear: filter after epoch %0d", x));
      note($sformatf("cal_clear: record of calibration epoch %0d and the filter after it checked", x));

      // the next epoch is idle
      wait_epoch(x + 2, 2600);
      reg_read(IRQ_STATUS, st);
      if (st[SOLUTION] || st[EPOCH_INVALID] || st[LB_MEAS_BIT])
        fail($sformatf("cal_clear: IRQ_STATUS 0x%02h after idle epoch %0d", st, x + 1));
      expect_reg(KF_EPOCH, x, "KF_EPOCH after an idle epoch");
      reg_read(16'h0B4, got);
      if (got[31:16] !== 16'(x)) fail($sformatf("cal_clear: LB_NEWEST holds epoch %0d after idle epoch %0d", got[31:16], x + 1));
      reg_write(IRQ_STATUS, st);
    endtask

    // Ranging off and on with two of three loopback epochs of a block collected and a loopback
    // slew run before them. The count restarts, the slew is lost, and no block spans the restart.
    static task automatic test_ranging_restart();
      int first;
      int lb_blocks;
      int restart;
      logic [31:0] got;
      ctrl_shift = 10;
      block_n = 3;
      set_signal(RX, '{sel: 16'h001, delay: 12, frac: 0, freq: 0, phase: 0, amp: 220, seed: 16'h2468});
      set_signal(LB, '{sel: 16'h3C1, delay: 16, frac: 0, freq: 0, phase: 0, amp: 220, seed: 16'h1357});
      set_channel(RX, 0, 0, 16'h001);
      set_channel(LB, 0, 0, 16'h3C1);
      note("ranging_restart: both channels, calibration every other epoch, blocks of 3");
      start_ranging(1, 1, 2, 256);
      first = int'(range_start / EPOCH);

      // a loopback block, then a slew that runs in the next loopback epoch
      lb_blocks = blocks_checked[LB];
      do check_last_epoch(first); while (blocks_checked[LB] == lb_blocks || !is_cal(epoch + 1));
      reg_write(LB_CODE_SLEW, 6);
      add_slew(LB, longint'(epoch + 1) * EPOCH, 6, 1);
      note($sformatf("ranging_restart: loopback slew of 6 in epoch %0d", epoch + 1));

      // two valid loopback epochs after it
      do check_last_epoch(first); while (valid_run[LB] < 2 || !is_cal(epoch + 1));
      restart = epoch;
      note($sformatf("ranging_restart: %0d loopback epochs of a block collected, ranging off and on in epoch %0d",
                     valid_run[LB], restart));

      // off and on inside a partner epoch, before a calibration epoch
      wait_later(4000, "ranging_restart");
      set_enables(0, 0);
      held_start = range_start;
      held_at = cycle;
      wait_ecycle(5000);
      set_enables(1, 1);
      range_start = longint'(restart + 1) * EPOCH;
      if (epoch != restart) fail($sformatf("ranging_restart: writes ran into epoch %0d", epoch));

      // the restart epoch and each channel's next epoch are invalid, then three loopback epochs
      lb_blocks = blocks_checked[LB];
      for (int n = 0; n < 12 && blocks_checked[LB] == lb_blocks; n++) check_last_epoch(first);
      if (blocks_checked[LB] == lb_blocks) fail("ranging_restart: no loopback block after the restart");
      if (flag_invalid.exists(restart + 1) && !flag_invalid[restart + 1])
        fail($sformatf("ranging_restart: calibration epoch %0d after the restart counts as valid", restart + 1));
      reg_read(LB_RAW, got);
      note($sformatf("ranging_restart: first loopback block after the restart ends at epoch %0d, raw %0.2f samples",
                     epoch - 1, real'(got) / 256.0));
      if (got !== 32'(16 * 256)) fail($sformatf("ranging_restart: LB_RAW 0x%08h after the restart, expected 16 samples", got));
      follow_epochs(1, first);
    endtask

    // A partner value at the ring's reach and one beyond it (scenario), then one 65,536 epochs
    // after a stored epoch across ranging off and on, rejected, and the stored epoch accepted
    static task automatic test_partner_reach();
      int stored;
      int off;
      logic [31:0] ctrl;
      logic [31:0] rejects;
      logic [31:0] previous[9];
      logic [31:0] after[9];
      logic [31:0] st;
      bit changed;
      run_case("partner_reach");
      if (partner_blocks.size() == 0) begin
        fail("partner_reach: no partner block in the ring");
        return;
      end
      stored = partner_blocks[$];
      off = epoch;
      reg_read(CTRL, ctrl);
      reg_read(KF_REJECTS, rejects);
      note($sformatf("partner_reach: ranging off in epoch %0d and on in epoch %0d, newest stored block %0d",
                     off, off + 2, stored));
      wait_later(4000, "partner_reach");
      mirrored_write(CTRL, ctrl & ~32'h3);
      wait_epoch(off + 2, 4000);
      mirrored_write(CTRL, ctrl);

      // 65,536 epochs after the stored block: no match
      read_filter(previous);
      reg_write(PARTNER_MEAS, 32'd6300);
      reg_write(PARTNER_EPOCH, 32'(stored) + 32'h0001_0000);
      wait_epoch(off + 3, 2600);
      reg_read(IRQ_STATUS, st);
      if (!st[SOLUTION] || !st[PARTNER_REJECT])
        fail($sformatf("partner_reach: IRQ_STATUS 0x%02h after a pair tagged %0d, expected SOLUTION and PARTNER_REJECT",
                       st, stored + 65536));
      expect_reg(KF_REJECTS, rejects + 1, "KF_REJECTS after a pair 65,536 epochs late");
      read_filter(after);
      for (int n = 0; n < 3; n++)
        if (after[n] !== previous[n]) fail($sformatf("partner_reach: state %0d changed by a rejected pair", n));
      reg_write(IRQ_STATUS, st);

      // the stored block itself: still in the ring
      reg_write(PARTNER_MEAS, 32'(int'(previous[1]) + int'(previous[2]) - int'(previous[0]) + 4000));
      reg_write(PARTNER_EPOCH, stored);
      wait_epoch(off + 4, 2600);
      reg_read(IRQ_STATUS, st);
      if (!st[SOLUTION] || st[PARTNER_REJECT])
        fail($sformatf("partner_reach: IRQ_STATUS 0x%02h after a pair tagged %0d, expected SOLUTION alone", st, stored));
      expect_reg(KF_REJECTS, rejects + 1, "KF_REJECTS after a pair of a stored block");
      read_filter(after);
      changed = 0;
      for (int n = 0; n < 3; n++) if (after[n] !== previous[n]) changed = 1;
      if (!changed) fail("partner_reach: a pair of a stored block left the state as it was");
      reg_write(IRQ_STATUS, st);
      note($sformatf("partner_reach: tags %0d and %0d checked after ranging off and on", stored + 65536, stored));
    endtask

    // Ranging idle for whole epochs: nothing is recorded or filtered, and after a gap of g idle
    // epochs the covariance has grown by g time updates
    static task automatic test_idle_gate();
      logic [31:0] q[3];
      logic [31:0] previous[9];
      logic [31:0] p0[9];
      logic [31:0] st;
      int first;
      int off;
      int on;
      ctrl_shift = 10;
      block_n = 1;
      set_signal(RX, '{sel: 16'h0A5, delay: 9, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h0F0F});
      set_channel(RX, 0, 0, 16'h0A5);
      set_channel(LB, 0, 0, 16'h001);

      // the third term's gap product exceeds 32 bits
      q = '{32'h0000_1234, 32'h0123_4567, 32'h2000_0000};
      for (int n = 0; n < 3; n++) reg_write(KF_Q_OFFSET + 16'(4 * n), q[n]);
      reg_write(KF_CTRL, 3);
      m_kf_en = 1;
      for (int c = 0; c < 2; c++) write_channel(c);
      write_tables(16'h0480, 5);

      // epoch 0 is processed after core reset and applies the load; epochs 1 and 2 are idle
      if (epoch != 0) fail($sformatf("idle_gate: setup ran into epoch %0d", epoch));
      idle_watch[2] = 1;
      wait_epoch(1, 2600);
      reg_read(IRQ_STATUS, st);
      if (!st[SOLUTION]) fail($sformatf("idle_gate: IRQ_STATUS 0x%02h after epoch 0, expected SOLUTION", st));
      reg_write(IRQ_STATUS, st);
      expect_reg(KF_EPOCH, 0, "KF_EPOCH after epoch 0");
      read_filter(p0);
      for (int n = 3; n < 6; n++) if (p0[n] !== 32'h0100_0000) fail($sformatf("idle_gate: P term %0d 0x%08h after the load", n - 3, p0[n]));
      wait_epoch(2, 2600);
      check_idle(1, 0, -1);
      wait_epoch(3, 2600);
      check_idle(2, 0, -1);

      // ranging on in epoch 3: the first run after the load counts the epochs since the loading run, g = 3
      wait_later(4000, "idle_gate");
      note("idle_gate: receive ranging from epoch 4");
      set_schedule(0, 1, 0, 256);
      range_start = longint'(epoch + 1) * EPOCH;
      first = epoch + 1;
      wait_epoch(4, 2600);
      check_epoch(3, want_of(3, first));
      check_status(3, invalid_irq_of(3, want_of(3, first)));
      expect_reg(KF_EPOCH, 3, "KF_EPOCH after epoch 3");
      expect_time_update(p0, q, 3, "idle_gate: first run after the load, three epochs later");
      follow_epochs(4, first);

      // ranging off: the epoch is processed, then idle epochs with the gate closed
      off = epoch;
      wait_later(4000, "idle_gate");
      note($sformatf("idle_gate: ranging off in epoch %0d", off));
      set_enables(0, 0);
      held_start = range_start;
      held_at = cycle;
      idle_watch[off + 2] = 1;
      idle_watch[off + 3] = 1;
      check_last_epoch(first);
      read_filter(previous);
      expect_reg(KF_EPOCH, off, "KF_EPOCH after the last ranging epoch");
      for (int e = off + 2; e <= off + 4; e++) begin
        wait_epoch(e, 2600);
        check_idle(e - 1, off, off);
      end

      // on again after g = 5 epochs
      on = off + 5;
      wait_epoch(on, 4000);
      note($sformatf("idle_gate: ranging on in epoch %0d, %0d epochs after the last run", on, on - off));
      set_enables(1, 0);
      range_start = longint'(on + 1) * EPOCH;
      wait_epoch(on + 1, 2600);
      check_epoch(on, want_of(on, first));
      check_status(on, invalid_irq_of(on, want_of(on, first)));
      expect_reg(KF_EPOCH, on, "KF_EPOCH after ranging came back");
      expect_time_update(previous, q, on - off, "idle_gate: first run after the gap");

      // steady ranging again: g = 1
      read_filter(previous);
      wait_epoch(on + 2, 2600);
      check_epoch(on + 1, want_of(on + 1, first));
      check_status(on + 1, invalid_irq_of(on + 1, want_of(on + 1, first)));
      expect_time_update(previous, q, 1, "idle_gate: run after the next epoch");
      follow_epochs(2, first);
    endtask

    // After idle epoch e: no run, no record, no interrupt, and the filter still at epoch kf
    static task automatic check_idle(input int e, input int kf, input int newest);
      logic [31:0] st;
      logic [31:0] got;
      if (ranging_in.exists(e)) fail($sformatf("idle_gate: epoch %0d had ranging on", e));
      reg_read(IRQ_STATUS, st);
      if (st[SOLUTION] || st[EPOCH_INVALID] || st[RX_MEAS_BIT] || st[LB_MEAS_BIT])
        fail($sformatf("idle_gate: IRQ_STATUS 0x%02h after idle epoch %0d", st, e));
      reg_write(IRQ_STATUS, st);
      reg_read(STATUS, st);
      if (st[3:2] != 0) fail($sformatf("idle_gate: STATUS 0x%02h in the epoch after idle epoch %0d", st, e));
      expect_reg(KF_EPOCH, kf, $sformatf("KF_EPOCH after idle epoch %0d", e));
      if (newest >= 0) begin
        reg_read(RX_NEWEST, got);
        if (got[31:16] !== 16'(newest)) fail($sformatf("idle_gate: RX_NEWEST holds epoch %0d after idle epoch %0d", got[31:16], e));
      end
      note($sformatf("idle_gate: idle epoch %0d checked", e));
    endtask

    // ----------------------------------------------------------------
    // each reset alone in mid-traffic

    // Background reads of ID; a reset may refuse them but never corrupt them
    static task automatic traffic();
      logic [31:0] rd;
      int resp;
      while (traffic_on) begin
        wait (!traffic_hold);
        bus(ID, 0, 0, 3'd2, rd, resp);
        if (resp == OKAY && rd !== 32'h5457_0100) fail($sformatf("ID read 0x%08h during traffic", rd));
        repeat ($urandom_range(0, 3)) @(posedge hclk);
      end
    endtask

    // Port reset in mid-epoch, then a write in the first hclk cycle after it ends
    static task automatic port_reset_alone(input int c);
      int resp;
      logic [31:0] rd;
      logic [31:0] st;
      note($sformatf("%s alone in epoch %0d", c ? "lb_rst_n" : "rx_rst_n", epoch));
      expect_valid_override[epoch] = 0;
      @(posedge core_clk);
      #3;
      if (c == RX) rx_rst_n = 0;
      else lb_rst_n = 0;
      repeat (30) @(posedge core_clk);
      reg_read(STATUS, st);
      if (st[c]) fail($sformatf("STATUS 0x%02h shows the %s buffer running inside its reset", st, c ? "loopback" : "receive"));
      @(posedge hclk);
      #1;
      if (c == RX) rx_rst_n = 1;
      else lb_rst_n = 1;
      u_ahb.start_now = 1;
      bus(TEMP, 1, 32'h0000_1357, 3'd2, rd, resp);
      if (resp != OKAY) fail($sformatf("write in the first cycle after %s answered %0d", c ? "lb_rst_n" : "rx_rst_n", resp));
      expect_reg(TEMP, 32'h1357, "TEMP written in the first cycle after a port reset");
      reg_write(TEMP, temp_index);
    endtask

    // Follow epochs until one of the wanted kind has been checked, then wait in it
    static task automatic reach_epoch(input bit cal, input int first, input int c);
      do check_last_epoch(first); while (is_cal(epoch) != cal);
      if (ecycle >= c) fail($sformatf("epoch checks ran past cycle %0d", c));
      wait_ecycle(c);
    endtask

    static task automatic test_resets();
      int resp;
      int resp2;
      logic [31:0] rd;
      logic [31:0] keep;
      logic [31:0] got;
      logic [31:0] old_entry;
      logic [31:0] fresh;
      logic [15:0] entry;
      int first;
      ctrl_shift = 10;
      set_signal(RX, '{sel: 16'h001, delay: 9, frac: 2, freq: 32'h0100_0000, phase: 0, amp: 250, seed: 16'h0BAD});
      set_signal(LB, '{sel: 16'h2A5, delay: 14, frac: 0, freq: 0, phase: 0, amp: 250, seed: 16'h0FAB});
      set_channel(RX, 32'h0100_0000, 0, 16'h001);
      set_channel(LB, 0, 0, 16'h2A5);
      set_over_range(RX, 101);
      set_over_range(LB, 67);
      start_ranging(1, 1, 2, 256);
      first = int'(range_start / EPOCH);
      traffic_on = 1;
      fork
        traffic();
      join_none
      follow_epochs(2, first);

      // receive port reset in a partner epoch
      reach_epoch(0, first, 4500);
      port_reset_alone(RX);
      follow_epochs(3, first);

      // loopback port reset in a calibration epoch
      reach_epoch(1, first, 4500);
      port_reset_alone(LB);
      follow_epochs(3, first);

      // AHB reset alone during traffic, then a write and a read in the first cycle
      for (int n = 0; n < 2; n++) begin
        note($sformatf("hresetn alone, %s in the first cycle", n ? "read" : "write"));
        reg_write(TEMP, 32'h0000_2468);
        wait (u_ahb.busy);
        repeat (3) @(posedge hclk);
        #1;
        traffic_hold = 1;
        hresetn = 0;
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1;
        u_ahb.start_now = 1;
        bus(TEMP, !n, 32'h0000_0ACE, 3'd2, rd, resp);
        if (resp != OKAY) fail($sformatf("%s in the first cycle after hresetn answered %0d", n ? "read" : "write", resp));
        if (n == 0) expect_reg(TEMP, 32'h0ACE, "TEMP written in the first cycle after hresetn");
        else if (rd !== 32'h2468) fail($sformatf("TEMP read in the first cycle after hresetn gave 0x%08h, expected 0x00002468", rd));
        traffic_hold = 0;
      end
      reg_write(TEMP, temp_index);
      follow_epochs(1, first);

      // core reset alone, while lb_adc_en is high and a table write is in progress
      do wait_ecycle(8184 - 200); while (!is_cal(epoch + 1));
      traffic_on = 0;
      wait (!u_ahb.busy);
      reg_read(WIN_HIST + 16'h0000, keep);
      entry = WIN_RX_TABLE + 16'h0200;
      reg_read(entry, old_entry);
      fresh = ~old_entry;
      note("core_rst_n alone");
      fork
        bus(entry, 1, fresh, 3'd2, rd, resp);
        begin
          @(posedge hclk);
          repeat (3) @(posedge hclk);
          #2.5;
          if (!lb_adc_en) fail("lb_adc_en low before the calibration epoch");
          core_rst_n = 0;
          #1;
          if (lb_adc_en !== 1'b0 || mod_epoch !== 1'b0 || mod_chip !== 1'b0)
            fail($sformatf("lb_adc_en %b mod_epoch %b mod_chip %b 1 ns after core_rst_n fell", lb_adc_en, mod_epoch, mod_chip));
        end
      join
      if (resp != OKAY && resp != ERROR) fail($sformatf("table write in progress when core_rst_n fell answered %0d", resp));
      expect_resp(CTRL, 0, 3'd2, ERROR, "read while the core is in reset");
      m_cal_en = 0;
      m_cal_period = 0;
      repeat (20) @(posedge core_clk);
      #2;
      core_rst_n = 1;

      // a write, then reads, from the first cycle after the release until one is accepted
      u_ahb.start_now = 1;
      bus(TEMP, 1, 32'h0000_7777, 3'd2, rd, resp);
      check_core_window(resp, "write just after core_rst_n rose");
      for (int n = 0; n < 12; n++) begin
        bus(TEMP, 0, 0, 3'd2, rd, resp2);
        check_core_window(resp2, "read after core_rst_n rose");
        if (resp2 == OKAY) break;
      end
      if (resp2 != OKAY) fail("no access accepted 12 transfers after the core reset");
      note($sformatf("first access after the core reset accepted at hclk edge %0d after the release", address_edge()));
      if (resp == OKAY && rd !== 32'h7777) fail($sformatf("TEMP reads 0x%08h after a write answered OKAY", rd));
      if (resp != OKAY && rd !== 0) fail($sformatf("TEMP reads 0x%08h after core reset", rd));
      expect_reg(CTRL, 32'h0A00, "CTRL after core reset");
      expect_reg(IRQ_ENABLE, 0, "IRQ_ENABLE after core reset");
      for (int s = 0; s < slot_records; s++) begin
        reg_read(RX_SLOT + 16'(4 * s), got);
        if (got[3]) fail($sformatf("slot record %0d valid after core reset", s));
      end
      expect_reg(WIN_HIST + 16'h0000, keep, "history word across a core reset");
      reg_read(entry, got);
      if (got !== fresh && (got !== old_entry || resp == OKAY))
        fail($sformatf("table entry reads 0x%08h after a write cut by core reset, written 0x%08h over 0x%08h",
                       got, fresh, old_entry));
      reg_read(EPOCH_COUNT, got);
      if (got != 32'(epoch)) fail($sformatf("EPOCH_COUNT %0d after core reset, epoch %0d", got, epoch));

      // ranging again from the reset state
      newest_slot = '{-1, -1};
      valid_run = '{0, 0};
      valid_streak = '{0, 0};
      start_ranging(1, 1, 2, 256);
      first = int'(range_start / EPOCH);
      follow_epochs(3, first);
      scan_mode_reset();
    endtask

    // With scan_mode high the reset synchronizers pass their ports, so the core leaves reset
    // earlier than through them. scan_en stays low, so every flop captures as in func.
    static task automatic scan_mode_reset();
      logic [31:0] got;
      note("core reset with scan_mode high");
      set_schedule(0, 0, 0, 256);
      wait (!u_ahb.busy);
      scan_mode = 1;
      @(posedge core_clk);
      #2;
      core_rst_n = 0;
      repeat (16) @(posedge core_clk);
      #2;
      core_rst_n = 1;

      // wait a bounded time, so a core held in reset fails at once
      for (int n = 0; n < 100 && !timing_known; n++) @(posedge core_clk);
      if (!timing_known) begin
        fail("no epoch began within 100 core cycles of a core reset release in scan mode");
      end else begin
        note($sformatf("scan mode: epoch 0 began in core cycle %0d after the release", release_to_epoch));
        if (release_to_epoch >= 3)
          fail($sformatf("with scan_mode high the first epoch began in core cycle %0d after the release, not before the third",
                         release_to_epoch));
        repeat (8) @(posedge hclk);
        expect_reg(ID, 32'h5457_0100, "ID after a core reset in scan mode");
        reg_read(EPOCH_COUNT, got);
        if (got != 32'(epoch)) fail($sformatf("EPOCH_COUNT %0d in epoch %0d in scan mode", got, epoch));
      end

      // back to func through a core reset
      scan_mode = 0;
      core_reset(16);
      expect_reg(CTRL, 32'h0A00, "CTRL after leaving scan mode");
    endtask

    // ----------------------------------------------------------------
    // resets at their minimum lengths in each cycle of a transfer

    // 0 core, 1 rx, 2 lb, 3 hresetn, 4 all together
    static task automatic pulse_reset(input int which);
      reset_at = 0;
      case (which)
        0: begin
          core_rst_n = 0;
          reset_at = $realtime;
          repeat (16) @(posedge core_clk);
          #2;
          core_rst_n = 1;
        end
        1: begin
          rx_rst_n = 0;
          reset_at = $realtime;
          #(4 * core_period + 0.5);
          rx_rst_n = 1;
        end
        2: begin
          lb_rst_n = 0;
          reset_at = $realtime;
          #(4 * core_period + 0.5);
          lb_rst_n = 1;
        end
        3: begin
          @(posedge hclk);
          #1;
          hresetn = 0;
          reset_at = $realtime;
          repeat (2) @(posedge hclk);
          #1;
          hresetn = 1;
        end
        default: begin
          fork
            begin
              #($urandom_range(0, 9));
              core_rst_n = 0;
              if (reset_at == 0) reset_at = $realtime;
              repeat (16) @(posedge core_clk);
              #2;
              core_rst_n = 1;
            end
            begin
              #($urandom_range(0, 9));
              rx_rst_n = 0;
              if (reset_at == 0) reset_at = $realtime;
              #(4 * core_period + 0.5);
              rx_rst_n = 1;
            end
            begin
              #($urandom_range(0, 9));
              lb_rst_n = 0;
              if (reset_at == 0) reset_at = $realtime;
              #(4 * core_period + 0.5);
              lb_rst_n = 1;
            end
            begin
              @(posedge hclk);
              #1;
              hresetn = 0;
              if (reset_at == 0) reset_at = $realtime;
              repeat (2) @(posedge hclk);
              #1;
              hresetn = 1;
            end
          join
        end
      endcase
    endtask

    static task automatic random_state();
      logic [31:0] ctrl;
      m_cal_period = $urandom_range(1, 3);
      m_lb_lead = $urandom_range(64, 600);
      m_cal_en = $urandom_range(0, 1);
      reg_write(CAL_PERIOD, m_cal_period);
      reg_write(LB_LEAD, m_lb_lead);
      reg_write(TEMP, $urandom_range(0, 16'hFFFF));
      reg_write(16'h040, $urandom());
      reg_write(16'h060, $urandom());
      reg_write(IRQ_ENABLE, $urandom_range(0, 63));
      ctrl = {20'd0, 4'($urandom_range(4, 15)), 4'($urandom_range(0, 15)), 2'b00, m_cal_en, 1'($urandom_range(0, 1))};
      reg_write(CTRL, ctrl);
    endtask

    static task automatic test_reset_min();
      int resp;
      int first_resp;
      logic [31:0] rd;
      logic [31:0] value;
      logic [31:0] fresh;
      logic [31:0] temp_word;
      logic [31:0] got;
      logic [15:0] entry;
      bit done_before;
      realtime answered;
      realtime address_end;
      string names[5];
      string what;
      names = '{"core_rst_n", "rx_rst_n", "lb_rst_n", "hresetn", "all resets"};
      check_lb_en = 0;
      set_signal(RX, '{sel: 16'h3A1, delay: $urandom_range(0, 8183), frac: 0, freq: $urandom(), phase: 0, amp: 200, seed: 16'(seed)});
      set_signal(LB, '{sel: 16'h155, delay: $urandom_range(0, 8183), frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'(seed + 1)});
      lb_auto = 1;
      lb_start_delay = 10;
      for (int which = 0; which < 5; which++) begin
        int answers[3];
        answers = '{0, 0, 0};
        note($sformatf("%s at minimum length in each cycle of a transfer", names[which]));
        for (int k = 0; k < 14; k++) begin
          what = $sformatf("%s %0d hclk cycles into a table write", names[which], k);
          random_state();
          wait_cycles($urandom_range(0, 300));
          entry = WIN_TX_TABLE + 16'(4 * $urandom_range(0, 255));
          value = $urandom();
          reg_write(entry, value);
          fresh = ~value;
          temp_word = fresh[15:0] ^ 32'h00FF;
          answered = 0;
          address_end = 0;
          fork
            begin
              bus(entry, 1, fresh, 3'd2, rd, resp);
              answered = $realtime;
            end
            begin
              @(posedge hclk);
              address_end = $realtime + hclk_period;
              repeat (k) @(posedge hclk);
              #($urandom_range(2, 18));
              pulse_reset(which);
            end
          join
          done_before = (answered != 0 && answered - 1.0 < reset_at);
          if (resp >= OKAY && resp <= ABORTED) answers[resp]++;

          // the transfer cut by the reset; the core cannot answer before the request has crossed
          if (which == 1 || which == 2 || done_before) begin
            if (resp != OKAY) fail($sformatf("%s answered %0d, expected OKAY", what, resp));
          end else if (which == 3) begin
            if (resp != ABORTED) fail($sformatf("%s answered %0d, expected no response", what, resp));
          end else if (resp != ERROR && resp != OKAY && !(which == 4 && resp == ABORTED)) begin
            fail($sformatf("%s answered %0d", what, resp));
          end else if (resp == OKAY && reset_at < address_end + hclk_period + core_period) begin
            fail($sformatf("%s answered OKAY, though the reset came %0.1f ns after the address phase",
                           what, reset_at - address_end));
          end

          // a write in the first cycle after the last reset input rose
          u_ahb.start_now = 1;
          bus(TEMP, 1, temp_word, 3'd2, rd, first_resp);
          if (which == 0 || which == 4) begin
            check_core_window(first_resp, $sformatf("write just after %s (case %0d)", names[which], k));
            repeat (12) @(posedge hclk);
            wait (timing_known);
            expect_reg(TEMP, first_resp == OKAY ? temp_word : 0, $sformatf("TEMP after %s", names[which]));
            expect_reg(CTRL, 32'h0A00, $sformatf("CTRL after %s", names[which]));
          end else begin
            if (first_resp != OKAY) fail($sformatf("write just after %s answered %0d, expected OKAY (case %0d)", names[which], first_resp, k));
            expect_reg(TEMP, temp_word, $sformatf("TEMP written just after %s", names[which]));
            if (which == 1) begin
              reg_read(CTRL, got);
              wait_cycles(24);
              reg_read(STATUS, rd);
              if (got[0] && !rd[0]) fail("receive buffer not running again 24 cycles after rx_rst_n");
            end
          end

          // the cut write: performed under OKAY, else performed or not
          reg_read(entry, got);
          if (resp == OKAY && got !== fresh)
            fail($sformatf("%s: entry reads 0x%08h after OKAY, written 0x%08h", what, got, fresh));
          if (got !== fresh && got !== value)
            fail($sformatf("%s: entry reads 0x%08h, expected 0x%08h or 0x%08h", what, got, value, fresh));
        end
        note($sformatf("cut writes answered OKAY %0d, with an error %0d, not at all %0d", answers[OKAY], answers[ERROR], answers[ABORTED]));
      end
    endtask

  endclass

  // ------------------------------------------------------------------
  // run

  // Split a comma-separated list
  function automatic void split_list(input string list, output string names[$]);
    string name;
    names.delete();
    name = "";
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list[n] == ",") begin
        if (name.len() > 0) names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[n])};
      end
    end
  endfunction

  // Simulated time that a test may take, for the watchdog
  function automatic real budget_us(input string name);
    string cases[$];
    string list;
    case (name)
      "cases": begin
        list = "near";
        void'($value$plusargs("cases=%s", list));
        split_list(list, cases);
        return 2500.0 * cases.size();
      end
      "slew_cross": return 9000.0;
      "partner_reach": return 6000.0;
      default: return 4000.0;
    endcase
  endfunction

  // A run is one test or a comma-separated list of them, each after a core reset
  initial begin
    real limit_us;
    string tests[$];
    taps = NUM_TAPS;
    slot_records = 32;
    record_words = 23;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    split_list(test, tests);
    limit_us = 0.0;
    foreach (tests[n]) limit_us += budget_us(tests[n]);
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, limit_us));
        finish_bench();
      end
    join_none
    note($sformatf("run %s, seed %0d, core_clk period %0.3f ns", test, seed, core_period));
    steps::check_generator();
    steps::power_on();
    if (tests.size() == 0) fail("no test named");
    foreach (tests[n]) begin
      if (n > 0) steps::fresh_start();
      note($sformatf("test %s", tests[n]));
      case (tests[n])
        "regs": steps::test_regs();
        "workload": steps::test_workload();
        "latency": steps::test_latency();
        "resets": steps::test_resets();
        "reset_min": steps::test_reset_min();
        "lb_restart": steps::test_lb_restart();
        "drift": steps::test_drift();
        "cases": steps::test_cases();
        "slew_cross": steps::test_slew_cross();
        "cal_clear": steps::test_cal_clear();
        "ranging_restart": steps::test_ranging_restart();
        "partner_reach": steps::test_partner_reach();
        "idle_gate": steps::test_idle_gate();
        default: fail($sformatf("no test named %s", tests[n]));
      endcase
    end
    finish_bench();
  end

endmodule
