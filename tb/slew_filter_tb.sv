// Slew restart and filter bench
`timescale 1ns / 1ps

module slew_filter_tb #(
  parameter int NUM_TAPS = 32
);

  localparam int EPOCH = twtt_tb_pkg::EPOCH;

  // register offsets
  localparam logic [15:0] ID = 16'h000, CTRL = 16'h004, STATUS = 16'h008, IRQ_STATUS = 16'h00C;
  localparam logic [15:0] IRQ_ENABLE = 16'h010, CAL_PERIOD = 16'h014, LB_LEAD = 16'h018, EPOCH_COUNT = 16'h01C;
  localparam logic [15:0] TEMP = 16'h028;
  localparam logic [15:0] RX_CODE_SLEW = 16'h04C, LB_CODE_SEL = 16'h058, LB_CODE_SLEW = 16'h05C;
  localparam logic [15:0] RX_RAW = 16'h080, RX_MEAS = 16'h084, LB_RAW = 16'h090, LB_MEAS = 16'h094;
  localparam logic [15:0] RX_REP = 16'h0A0, LB_REP = 16'h0A4, RX_MEAS_EPOCH = 16'h0A8;
  localparam logic [15:0] RX_NEWEST = 16'h0B0, LB_NEWEST = 16'h0B4;
  localparam logic [15:0] PARTNER_MEAS = 16'h0C0, PARTNER_EPOCH = 16'h0C4;
  localparam logic [15:0] KF_CTRL = 16'h0E0, KF_Q_OFFSET = 16'h0E4, KF_R_RX = 16'h0F0, KF_P0 = 16'h0FC;
  localparam logic [15:0] KF_X_OFFSET = 16'h200, KF_P_OO = 16'h20C, KF_EPOCH = 16'h224, KF_REJECTS = 16'h228;
  localparam logic [15:0] TX_TABLE = 16'h3000, RX_TABLE = 16'h3400;

  // interrupt bits
  localparam int SOLUTION = 0, RX_MEAS_BIT = 1, LB_MEAS_BIT = 2, PARTNER_REJECT = 3;

  // how ranging stops while a slew waits
  localparam int STEADY = 0, MID_EPOCH = 1, CAL_END = 2;

  // channels
  localparam int RX = 0, LB = 1;

  // filter truth, in samples with 8 fraction bits, and the code delays that carry it
  localparam int TRUTH_O = 132416;
  localparam int TRUTH_R = 600448;
  localparam int TRUTH_H = 10688;
  localparam int RX_DELAY = 12;
  localparam int LB_DELAY = 18;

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

  twtt #(.NUM_TAPS(NUM_TAPS)) dut (
    .rx_fclk(rx_fclk), .rx_rst_n(rx_rst_n), .rx_i(rx_i), .rx_q(rx_q), .rx_ovr(rx_ovr),
    .lb_fclk(lb_fclk), .lb_rst_n(lb_rst_n), .lb_i(lb_i), .lb_q(lb_q), .lb_ovr(lb_ovr),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans),
    .hwrite(hwrite), .hsize(hsize), .hready(hreadyout), .hwdata(hwdata), .hrdata(hrdata),
    .hreadyout(hreadyout), .hresp(hresp), .irq(irq),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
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
  // reporting

  int errors = 0;
  string test = "slew_restart";

  event tick;
  bit timing_known = 0;
  int epoch = -1;
  int ecycle = 0;
  int strobe_errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %0.3f us epoch %0d cycle %0d: %s", $realtime / 1000.0, epoch, ecycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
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

  function automatic longint signed32(input logic [31:0] v);
    return longint'($signed(v));
  endfunction

  function automatic string channel_name(input int c);
    return c == RX ? "RX" : "LB";
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      STEADY: return "ranging on throughout";
      MID_EPOCH: return "ranging off in mid-epoch";
      default: return "ranging off at the end of a calibration epoch";
    endcase
  endfunction

  // ------------------------------------------------------------------
  // epoch timing from the strobes

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      timing_known = 0;
      epoch = -1;
      cycle = -1000000;
    end else if (!timing_known) begin
      if (mod_epoch === 1'b1) begin
        timing_known = 1;
        epoch = 0;
        ecycle = 1;
        cycle = 1;
      end
    end else begin
      if (mod_epoch !== (ecycle == 0)) begin
        strobe_errors++;
        if (strobe_errors <= 3) fail($sformatf("mod_epoch is %b", mod_epoch));
      end
      cycle++;
      ecycle++;
      if (ecycle == EPOCH) begin
        ecycle = 0;
        epoch++;
      end
    end
    ->tick;
  end

  // ------------------------------------------------------------------
  // loopback ADC: lb_fclk starts 20 cycles after lb_adc_en rises, well inside LB_LEAD - 32, and
  // stops 8 cycles after it falls

  initial begin
    forever begin
      @(posedge lb_adc_en);
      fork
        begin
          repeat (20) @(posedge core_clk);
          if (lb_adc_en === 1'b1 && !u_lb_adc.running) u_lb_adc.start($realtime + 4.0);
        end
      join_none
    end
  end

  initial begin
    forever begin
      @(negedge lb_adc_en);
      repeat (8) @(posedge core_clk);
      if (lb_adc_en !== 1'b1) u_lb_adc.stop();
    end
  end

  // ------------------------------------------------------------------
  // Test procedures. They sit in a class because the simulator inlines module tasks that wait
  // at every call site, which made the bench take a quarter of an hour to build.

  class steps;

    // Wait for a cycle of an epoch that has not passed yet
    static task automatic wait_at(input int e, input int c);
      if (!timing_known || epoch > e || (epoch == e && ecycle > c)) begin
        fail($sformatf("waiting for cycle %0d of epoch %0d, which has passed", c, e));
        return;
      end
      do @(tick); while (!(timing_known && epoch == e && ecycle == c));
    endtask

    static task automatic wait_cycle_from(input int c);
      if (ecycle < c) wait_at(epoch, c);
    endtask

    // ----------------------------------------------------------------
    // register access

    static task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      int resp;
      u_ahb.access(addr, 1, data, 3'd2, unused, resp);
      if (resp != u_ahb.OKAY) fail($sformatf("write of 0x%08h to 0x%04h answered %0d, expected OKAY", data, addr, resp));
    endtask

    static task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
      int resp;
      u_ahb.access(addr, 0, 0, 3'd2, data, resp);
      if (resp != u_ahb.OKAY) fail($sformatf("read of 0x%04h answered %0d, expected OKAY", addr, resp));
      if ($isunknown(data)) fail($sformatf("read of 0x%04h gave unknown bits %h", addr, data));
    endtask

    static task automatic expect_reg(input logic [15:0] addr, input logic [31:0] want, input string name);
      logic [31:0] got;
      reg_read(addr, got);
      if (got !== want) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, got, want));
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
      @(posedge core_clk);
      u_rx_adc.start($realtime + 4.0);
      repeat (20) @(posedge core_clk);
      #2;
      rx_rst_n = 1;
      lb_rst_n = 1;
      core_rst_n = 1;
      @(posedge hclk);
      #1;
      hresetn = 1;
      wait (timing_known);
      repeat (8) @(posedge hclk);
    endtask

    // Start every trial from a core reset, so that it begins in epoch 0
    static task automatic core_reset();
      wait (!u_ahb.busy);
      @(posedge core_clk);
      #2;
      core_rst_n = 0;
      repeat (20) @(posedge core_clk);
      #2;
      core_rst_n = 1;
      wait (timing_known);
      repeat (8) @(posedge hclk);
    endtask

    // ----------------------------------------------------------------
    // interrupts

    // Wait up to two epochs for irq, which only SOLUTION drives here
    static task automatic wait_solution(input string what, output bit seen);
      seen = 0;
      for (int n = 0; n < 2 * EPOCH && !seen; n++) begin
        @(tick);
        seen = irq === 1'b1;
      end
      if (!seen) fail($sformatf("%s: no solution interrupt within two epochs", what));
    endtask

    // Clear IRQ_STATUS and let irq fall through its synchronizer before the next wait
    static task automatic clear_status(input logic [31:0] status);
      reg_write(IRQ_STATUS, status);
      for (int n = 0; n < 64 && irq === 1'b1; n++) @(posedge hclk);
      if (irq === 1'b1) fail("irq stays high after IRQ_STATUS was cleared");
    endtask

    // ----------------------------------------------------------------
    // slew_restart

    // Read other registers in an idle epoch. Each access opens the ranging gate.
    static task automatic idle_traffic(input int e, input int last_cycle, input int k);
      int cycles[3] = '{600, 1700, 7100};
      foreach (cycles[n]) begin
        if (cycles[n] >= last_cycle) break;
        wait_at(e, cycles[n]);
        expect_reg(ID, 32'h5457_0100, "ID");
        expect_reg(EPOCH_COUNT, e, "EPOCH_COUNT");
        expect_reg(RX_CODE_SLEW, k, "RX_CODE_SLEW");
        expect_reg(CAL_PERIOD, 2, "CAL_PERIOD");
      end
    endtask

    // Check that a channel's newest epoch lies in first to last and that its replica phase
    // carries the whole slew. RX_REP and LB_REP count samples with 8 fraction bits.
    static task automatic check_rep(input int number, input int c, input int first, input int last, input int k);
      logic [31:0] newest;
      logic [31:0] got;
      int e;
      reg_read(c == RX ? RX_NEWEST : LB_NEWEST, newest);
      reg_read(c == RX ? RX_REP : LB_REP, got);
      e = int'(newest[31:16]);
      if (e < first || e > last)
        fail($sformatf("slew_restart: trial %0d: %s_NEWEST holds epoch %0d, expected %0d to %0d", number,
                       channel_name(c), e, first, last));
      note($sformatf("slew_restart: trial %0d: %s_REP of epoch %0d is %0.2f samples, expected %0d", number,
                     channel_name(c), e, real'(got) / 256.0, k));
      if (got !== 32'(256 * k))
        fail($sformatf("slew_restart: trial %0d: %s_REP 0x%06h (%0.2f samples) after epoch %0d, expected %0d samples",
                       number, channel_name(c), got, real'(got) / 256.0, e, k));
    endtask

    // One trial, from core reset. The slews are written in epoch s, ranging comes back on in
    // cycle restart_cycle of epoch s + gap, and the replicas restart at R = s + gap + 1.
    static task automatic slew_trial(input int number, input int kind, input int k, input int lb_k, input int gap,
                                     input int restart_cycle, input bit traffic);
      int s;
      int restart;
      int last;
      logic [31:0] got;

      core_reset();
      s = (kind == CAL_END) ? 3 : 2;
      restart = s + gap + 1;
      if (kind == STEADY)
        note($sformatf("slew_restart: trial %0d: %s, RX_CODE_SLEW %0d in epoch %0d", number, kind_name(kind), k, s));
      else
        note($sformatf("slew_restart: trial %0d: %s, RX_CODE_SLEW %0d%s in epoch %0d, ranging on in cycle %0d of epoch %0d, %s",
                       number, kind_name(kind), k, lb_k > 0 ? $sformatf(" and LB_CODE_SLEW %0d", lb_k) : "", s,
                       restart_cycle, s + gap, traffic ? "reads in the idle epochs" : "no reads in the idle epochs"));

      // calibration in every other epoch, so epoch 3 is the first
      reg_write(CAL_PERIOD, 2);
      reg_write(LB_LEAD, 256);
      reg_write(CTRL, kind == CAL_END ? 32'h0A02 : 32'h0A01);

      // clear CAL_EN after epoch 3's decision, so that epoch 3 still calibrates
      if (kind == CAL_END) begin
        wait_at(2, 100 + (number * 577) % 2900);
        reg_write(CTRL, 32'h0A00);
      end

      // write the slews
      wait_at(s, 2000 + (number * 911) % 2000);
      if (kind == CAL_END) begin
        reg_read(STATUS, got);
        if (!got[4]) fail($sformatf("slew_restart: STATUS 0x%02h in epoch %0d, expected EPOCH_CAL", got, s));
      end
      reg_write(RX_CODE_SLEW, k);
      if (lb_k > 0) reg_write(LB_CODE_SLEW, lb_k);

      // A slew that starts at an epoch start shows in the phase latched at the next one.
      if (kind == STEADY) begin
        wait_at(s + 3, 2000);
        check_rep(number, RX, s + 2, s + 2, k);
        return;
      end

      // stop ranging
      if (kind == MID_EPOCH) begin
        wait_at(s, 5000 + (number * 313) % 2000);
        reg_write(CTRL, 32'h0A00);
      end else begin
        wait_at(s, EPOCH - 2);
        if (lb_adc_en !== 1'b1) fail($sformatf("slew_restart: lb_adc_en is %b at the end of calibration epoch %0d", lb_adc_en, s));
        wait_at(s + 1, 2);
        if (lb_adc_en !== 1'b0) fail($sformatf("slew_restart: lb_adc_en is %b in cycle 2 of epoch %0d", lb_adc_en, s + 1));
      end

      // idle epochs, then ranging on again
      if (traffic)
        for (int e = s + 1; e <= s + gap; e++) idle_traffic(e, e == s + gap ? restart_cycle - 100 : EPOCH, k);
      wait_at(s + gap, restart_cycle);
      reg_write(CTRL, lb_k > 0 ? 32'h0A03 : 32'h0A01);

      // The restart epoch records phase 0, the later ones the whole slew. With calibration
      // back on, the first loopback epoch can come two epochs after the restart.
      if (lb_k == 0) begin
        wait_at(restart + 1, 2000);
        check_rep(number, RX, restart, restart, 0);
      end
      last = (lb_k > 0) ? restart + 2 : restart + 1;
      wait_at(last + 1, 2000);
      check_rep(number, RX, restart + 1, last, k);
      if (lb_k > 0) check_rep(number, LB, restart + 1, last, lb_k);
    endtask

    static task automatic test_slew_restart();
      twtt_tb_pkg::signal_t rx_signal;
      rx_signal = '{sel: 1, delay: 12, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h2468};
      u_rx_adc.set_signal(rx_signal);

      // controls
      slew_trial(0, STEADY, 100, 0, 0, 0, 0);
      slew_trial(1, MID_EPOCH, 12, 0, 1, 3000, 1);
      slew_trial(2, MID_EPOCH, 7400, 7000, 2, 3800, 0);

      // ranging off at the end of a calibration epoch
      slew_trial(3, CAL_END, 5, 0, 1, 2500, 0);
      slew_trial(4, CAL_END, 20, 0, 2, 5200, 1);
      slew_trial(5, CAL_END, 12, 0, 1, 4400, 1);
      slew_trial(6, CAL_END, 4092, 0, 1, 2000, 0);
      slew_trial(7, CAL_END, 7400, 0, 1, 3800, 0);
      slew_trial(8, CAL_END, 7000, 0, 2, 6000, 1);
      slew_trial(9, CAL_END, 8000, 0, 2, 3100, 0);
      slew_trial(10, CAL_END, 8183, 0, 1, 5600, 1);
      slew_trial(11, CAL_END, 7600, 9, 2, 4700, 1);
    endtask

    // ----------------------------------------------------------------
    // filter_p0

    static task automatic filter_trial(input int number, input logic [31:0] p0, input logic [31:0] noise, input int epochs);
      twtt_tb_pkg::signal_t rx_signal;
      twtt_tb_pkg::signal_t lb_signal;
      int truth[3];
      int start[3];
      real factor[3];
      real sigma;
      int rx_table;
      int tx_table;
      int newest;
      int negatives;
      bit seen;
      logic [31:0] status;
      logic [31:0] got;
      logic [31:0] raw;
      logic [31:0] state[3];
      logic [31:0] variance[3];
      string line;
      string names[3];
      string state_names[3];

      core_reset();
      names = '{"OO", "RR", "HH"};
      state_names = '{"OFFSET", "RANGE", "HW"};
      truth = '{TRUTH_O, TRUTH_R, TRUTH_H};
      factor = '{0.55, -0.45, 0.35};
      sigma = $sqrt(real'(p0));
      for (int n = 0; n < 3; n++) start[n] = truth[n] + int'(factor[n] * sigma);
      note($sformatf("filter_p0: trial %0d: KF_P0 0x%08h (sigma %0.1f samples), KF_R_* 0x%08h, start %0.2f, %0.2f and %0.2f sigma off",
                     number, p0, sigma / 256.0, noise, factor[0], factor[1], factor[2]));

      // noise-free codes at known delays
      rx_signal = '{sel: 1, delay: RX_DELAY, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h0000};
      lb_signal = '{sel: 16'h2A5, delay: LB_DELAY, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h0000};
      u_rx_adc.set_signal(rx_signal);
      u_lb_adc.set_signal(lb_signal);
      reg_write(LB_CODE_SEL, 16'h2A5);

      // set the tables so that the partner delay reads o + r + h and the loopback delay h
      rx_table = 256 * RX_DELAY - (TRUTH_O + TRUTH_R + TRUTH_H);
      tx_table = 256 * LB_DELAY - rx_table - TRUTH_H;
      for (int j = 0; j < 2; j++) begin
        reg_write(TX_TABLE + 16'(4 * j), tx_table);
        reg_write(RX_TABLE + 16'(4 * j), rx_table);
      end
      reg_write(TEMP, 0);

      // load the filter at the end of epoch 0
      for (int n = 0; n < 3; n++) begin
        reg_write(KF_Q_OFFSET + 16'(4 * n), 1);
        reg_write(KF_R_RX + 16'(4 * n), noise);
        reg_write(KF_X_OFFSET + 16'(4 * n), start[n]);
      end
      reg_write(KF_P0, p0);
      reg_write(KF_CTRL, 3);
      reg_write(IRQ_ENABLE, 1 << SOLUTION);

      // range on both channels, calibrating in every third epoch
      reg_write(CAL_PERIOD, 3);
      reg_write(CTRL, 32'h0A03);

      newest = -1;
      negatives = 0;
      for (int run = 0; run < epochs; run++) begin
        wait_solution($sformatf("filter_p0: trial %0d run %0d", number, run), seen);
        if (!seen) return;
        reg_read(IRQ_STATUS, status);
        clear_status(status);

        // check the variances
        for (int n = 0; n < 3; n++) reg_read(KF_P_OO + 16'(4 * n), variance[n]);
        for (int n = 0; n < 3; n++) begin
          if (signed32(variance[n]) < 0) begin
            negatives++;
            if (negatives <= 3)
              fail($sformatf("filter_p0: trial %0d: KF_P_%s reads %0d after the run of epoch %0d, below 0", number,
                             names[n], signed32(variance[n]), epoch - 1));
          end
        end

        // check the measurements against the tables
        if (status[RX_MEAS_BIT]) begin
          reg_read(RX_MEAS_EPOCH, got);
          newest = int'(got[15:0]);
          reg_read(RX_MEAS, got);
          if (got !== 32'(TRUTH_O + TRUTH_R + TRUTH_H)) begin
            reg_read(RX_RAW, raw);
            fail($sformatf("filter_p0: RX_MEAS 0x%08h (RX_RAW 0x%06h), expected o + r + h, 0x%08h", got, raw,
                           TRUTH_O + TRUTH_R + TRUTH_H));
          end
        end
        if (status[LB_MEAS_BIT]) begin
          reg_read(LB_MEAS, got);
          if (got !== 32'(TRUTH_H)) begin
            reg_read(LB_RAW, raw);
            fail($sformatf("filter_p0: LB_MEAS 0x%08h (LB_RAW 0x%06h), expected h, 0x%08h", got, raw, TRUTH_H));
          end
        end
        if (status[PARTNER_REJECT]) fail($sformatf("filter_p0: partner pair of epoch %0d rejected", newest));

        line = $sformatf("filter_p0: trial %0d epoch %2d:", number, epoch - 1);
        for (int n = 0; n < 3; n++) line = {line, $sformatf(" P_%s %0d", names[n], signed32(variance[n]))};
        if (status[RX_MEAS_BIT]) line = {line, ", partner block"};
        if (status[LB_MEAS_BIT]) line = {line, ", loopback block"};
        note(line);

        // give this epoch's run a pair
        if (newest >= 0) begin
          wait_cycle_from(1200);
          reg_write(PARTNER_MEAS, -TRUTH_O + TRUTH_R + TRUTH_H);
          reg_write(PARTNER_EPOCH, newest);
        end
      end
      if (newest < 0) fail($sformatf("filter_p0: trial %0d: no partner block in %0d epochs", number, epochs));
      expect_reg(KF_REJECTS, 0, "KF_REJECTS");

      // compare the state with the truth
      for (int n = 0; n < 3; n++) reg_read(KF_X_OFFSET + 16'(4 * n), state[n]);
      for (int n = 0; n < 3; n++) reg_read(KF_P_OO + 16'(4 * n), variance[n]);
      line = $sformatf("filter_p0: trial %0d: KF_P0 0x%08h, KF_R_* 0x%08h, after %0d epochs: errors", number, p0, noise, epochs);
      for (int n = 0; n < 3; n++)
        line = {line, $sformatf(" %s %0.3f", state_names[n], real'(signed32(state[n]) - truth[n]) / 256.0)};
      line = {line, " samples, variances"};
      for (int n = 0; n < 3; n++) line = {line, $sformatf(" %s %0d", names[n], signed32(variance[n]))};
      note(line);
      if (negatives > 3) fail($sformatf("filter_p0: trial %0d: %0d variance readings below 0 in all", number, negatives));
      for (int n = 0; n < 3; n++)
        if (signed32(state[n]) - truth[n] > 8 * 256 || signed32(state[n]) - truth[n] < -8 * 256)
          fail($sformatf("filter_p0: trial %0d: KF_X_%s is %0.3f samples from the truth, more than 8", number,
                         state_names[n], real'(signed32(state[n]) - truth[n]) / 256.0));
    endtask

    static task automatic test_filter_p0();
      filter_trial(0, 32'h1000_0000, 32'h0000_4000, 40);
      filter_trial(1, 32'h2000_0000, 32'h0000_4000, 40);
      filter_trial(2, 32'h4000_0000, 32'h0000_4000, 40);
      filter_trial(3, 32'h7FFF_FFFF, 32'h0000_4000, 40);
      filter_trial(4, 32'h7FFF_FFFF, 32'h0000_0100, 40);
    endtask

    // ----------------------------------------------------------------
    // load_gap

    static task automatic load_trial(input int number, input int idle, input logic [31:0] q, input logic [31:0] p0);
      twtt_tb_pkg::signal_t rx_signal;
      int n;
      bit seen;
      logic [31:0] status;
      logic [31:0] want;
      logic [31:0] got;

      core_reset();
      n = 2 + number % 2;
      note($sformatf("load_gap: trial %0d: KF_Q_OFFSET 0x%08h, LOAD of KF_P0 0x%08h in epoch %0d, %0d idle epochs",
                     number, q, p0, n, idle));
      rx_signal = '{sel: 1, delay: 12, frac: 0, freq: 0, phase: 0, amp: 200, seed: 16'h1357};
      u_rx_adc.set_signal(rx_signal);
      reg_write(KF_CTRL, 0);
      reg_write(KF_Q_OFFSET, q);
      reg_write(IRQ_ENABLE, 1 << SOLUTION);
      reg_write(CTRL, 32'h0A01);

      // request the LOAD and stop ranging in epoch n
      wait_at(n, 1200);
      reg_read(IRQ_STATUS, status);
      clear_status(status);
      reg_write(KF_P0, p0);
      reg_write(KF_CTRL, 2);
      reg_write(CTRL, 32'h0A00);
      expect_reg(KF_CTRL, 2, "KF_CTRL before the loading run");

      // epoch n's run loads
      wait_solution($sformatf("load_gap: trial %0d, run of epoch %0d", number, n), seen);
      if (!seen) return;
      if (epoch != n + 1) fail($sformatf("load_gap: the loading run ended in epoch %0d, expected %0d", epoch, n + 1));
      reg_read(IRQ_STATUS, status);
      clear_status(status);
      expect_reg(KF_EPOCH, n, "KF_EPOCH after the loading run");
      expect_reg(KF_P_OO, p0, "KF_P_OO after the loading run");
      expect_reg(KF_CTRL, 0, "KF_CTRL after the loading run");

      // start ranging again after the idle epochs, which raise no solution
      wait_at(n + idle + 1, 2000);
      reg_read(IRQ_STATUS, status);
      if (status[SOLUTION]) fail($sformatf("load_gap: IRQ_STATUS 0x%02h after the idle epochs, expected no SOLUTION", status));
      reg_write(CTRL, 32'h0A01);

      // the next run adds the process noise of every epoch since the loading run
      wait_solution($sformatf("load_gap: trial %0d, run of epoch %0d", number, n + idle + 1), seen);
      if (!seen) return;
      want = p0 + (idle + 1) * q;
      expect_reg(KF_EPOCH, n + idle + 1, "KF_EPOCH after the run that follows the idle epochs");
      reg_read(KF_P_OO, got);
      note($sformatf("load_gap: trial %0d: KF_P_OO 0x%08h after epoch %0d, expected p0 + %0d q = 0x%08h", number, got,
                     n + idle + 1, idle + 1, want));
      if (got !== want)
        fail($sformatf("load_gap: trial %0d: KF_P_OO 0x%08h after %0d idle epochs is p0 + %0.2f q, expected p0 + %0d q = 0x%08h",
                       number, got, idle, real'(got - p0) / real'(q), idle + 1, want));
    endtask

    static task automatic test_load_gap();
      load_trial(1, 1, 32'h0003_0000, 32'h0100_0000);
      load_trial(2, 2, 32'h0001_2000, 32'h0040_0000);
      load_trial(3, 3, 32'h0000_0700, 32'h0000_9000);
    endtask

  endclass

  // ------------------------------------------------------------------
  // run

  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test));
    case (test)
      "slew_restart": limit_us = 20000.0;
      "filter_p0": limit_us = 30000.0;
      default: limit_us = 6000.0;
    endcase
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test, limit_us));
        finish_bench();
      end
    join_none
    note($sformatf("run %s, NUM_TAPS %0d, core_clk period %0.3f ns", test, NUM_TAPS, core_period));
    steps::power_on();
    case (test)
      "slew_restart": steps::test_slew_restart();
      "filter_p0": steps::test_filter_p0();
      "load_gap": steps::test_load_gap();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_bench();
  end

endmodule
