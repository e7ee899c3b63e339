// Filter against the reference model, run by run
module kalman_unit_tb;

  localparam int RANDOM = 0;
  localparam int BACK_TO_BACK = 1;
  localparam int RESET = 2;
  localparam int RESET_CYCLES = 16;

  typedef struct {
    int          fields[9];
    logic [31:0] words[25];
  } run_t;

  logic        clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rst_n;
  logic        sync_rst_n;
  logic [31:0] epoch_count = '0;
  logic        kf_en = 1'b0;
  logic        kf_load = 1'b0;
  logic [31:0] init_offset = '0;
  logic [31:0] init_range = '0;
  logic [31:0] init_hw = '0;
  logic [31:0] q_offset = '0;
  logic [31:0] q_range = '0;
  logic [31:0] q_hw = '0;
  logic [31:0] r_rx = '0;
  logic [31:0] r_lb = '0;
  logic [31:0] r_partner = '0;
  logic [31:0] p0 = '0;
  logic        meas_valid = 1'b0;
  logic        meas_none = 1'b0;
  logic        meas_channel = 1'b0;
  logic [31:0] meas_value = '0;
  logic        partner_wr = 1'b0;
  logic [31:0] partner_meas = '0;
  logic [31:0] partner_epoch = '0;
  logic        busy;
  logic        solution;
  logic        reject;
  logic [31:0] registers[11];
  logic [15:0] rejects;

  // release both core resets as the block does
  core_reset u_reset (
    .clk        (clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (1'b0),
    .arst_n     (rst_n),
    .srst_n     (sync_rst_n),
    .gate_rst_n ()
  );

  kalman dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sync_rst_n     (sync_rst_n),
    .scan_mode      (1'b0),
    .epoch_count    (epoch_count),
    .kf_en          (kf_en),
    .kf_load        (kf_load),
    .init_offset    (init_offset),
    .init_range     (init_range),
    .init_hw        (init_hw),
    .q_offset       (q_offset),
    .q_range        (q_range),
    .q_hw           (q_hw),
    .r_rx           (r_rx),
    .r_lb           (r_lb),
    .r_partner      (r_partner),
    .p0             (p0),
    .meas_valid     (meas_valid),
    .meas_none      (meas_none),
    .meas_channel   (meas_channel),
    .meas_value     (meas_value),
    .meas_epoch     (32'd0),
    .partner_wr     (partner_wr),
    .partner_meas   (partner_meas),
    .partner_epoch  (partner_epoch),
    .busy           (busy),
    .solution       (solution),
    .reject         (reject),
    .x_offset       (registers[0]),
    .x_range        (registers[1]),
    .x_hw           (registers[2]),
    .p_oo           (registers[3]),
    .p_rr           (registers[4]),
    .p_hh           (registers[5]),
    .p_or           (registers[6]),
    .p_oh           (registers[7]),
    .p_rh           (registers[8]),
    .solution_epoch (registers[9]),
    .rejects        (rejects)
  );

  assign registers[10] = {16'd0, rejects};

  always #5 clk = ~clk;

  // count the updates that skip their gain phase
  int   skipped = 0;
  logic watching = 1'b0;

  always @(negedge clk) begin
    if (watching && (dut.phase == 4'd3) && !dut.divider_busy && !dut.variance_positive) begin
      skipped++;
    end
  end

  // count the starts in the cycle after a solution
  int   starts_after_solution = 0;
  logic solution_before = 1'b0;

  always @(posedge clk) begin
    if (solution_before && dut.start) begin
      starts_after_solution++;
    end
    solution_before <= solution;
  end

  string names[11] = '{"KF_X_OFFSET", "KF_X_RANGE", "KF_X_HW", "KF_P_OO", "KF_P_RR", "KF_P_HH",
                       "KF_P_OR", "KF_P_OH", "KF_P_RH", "KF_EPOCH", "KF_REJECTS"};

  initial begin
    string path;
    int file;
    int count;
    run_t entry;
    run_t entries[$];
    int kind;
    int runs;
    int failures;
    int cycles;
    int longest[2][2];
    logic long_gap;
    logic fresh;
    logic ready;
    logic next_back;
    int expected_skipped;
    int resets;
    int resets_inside;
    int back_to_back;

    if (!$value$plusargs("runs=%s", path)) begin
      $display("kalman-unit: no +runs=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("kalman-unit: cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    // read every run first, so that a run can prepare the next
    forever begin
      count = $fscanf(file, "%h %h %h %h %h %h %h %h %h", entry.fields[0], entry.fields[1], entry.fields[2],
                      entry.fields[3], entry.fields[4], entry.fields[5], entry.fields[6], entry.fields[7], entry.fields[8]);
      if (count != 9) begin
        break;
      end
      for (int i = 0; i < 25; i++) begin
        count = $fscanf(file, "%h", entry.words[i]);
      end
      entries.push_back(entry);
    end
    $fclose(file);
    $display("kalman-unit: %0d runs read from %s", entries.size(), path);

    // hold core reset for its minimum length, and start in the first cycle after its release
    repeat (RESET_CYCLES) @(negedge clk);
    core_rst_n = 1'b1;
    while (!sync_rst_n) begin
      @(negedge clk);
    end
    ready = 1'b1;
    fresh = 1'b1;

    runs = 0;
    failures = 0;
    expected_skipped = 0;
    resets = 0;
    resets_inside = 0;
    back_to_back = 0;
    longest = '{'{0, 0}, '{0, 0}};
    foreach (entries[run]) begin
      kind = entries[run].fields[0];
      next_back = (run + 1 < entries.size()) && (entries[run + 1].fields[0] == BACK_TO_BACK);
      if (!ready) begin
        @(negedge clk);
      end
      ready = 1'b0;

      // set the registers between clock edges
      kf_en = entries[run].fields[4][0];
      q_offset = entries[run].words[4];
      q_range = entries[run].words[5];
      q_hw = entries[run].words[6];
      r_rx = entries[run].words[7];
      r_lb = entries[run].words[8];
      r_partner = entries[run].words[9];
      p0 = entries[run].words[10];
      init_offset = entries[run].words[11];
      init_range = entries[run].words[12];
      init_hw = entries[run].words[13];

      // submit the pair and the load, which a back-to-back run had during the run before
      if (kind == BACK_TO_BACK) begin
        back_to_back++;
      end else begin
        if (entries[run].fields[8] != 0) begin
          partner_meas = entries[run].words[2];
          partner_epoch = entries[run].words[3];
          partner_wr = 1'b1;
          @(negedge clk);
          partner_wr = 1'b0;
          repeat (2) @(negedge clk);
        end
        if (entries[run].fields[5] != 0) begin
          kf_load = 1'b1;
          @(negedge clk);
          kf_load = 1'b0;
        end
      end

      // start the run, and count the cycles from the start pulse to the solution pulse
      long_gap = !fresh && (entries[run].words[0] - registers[9] > 1);
      epoch_count = entries[run].words[0] + 32'd1;
      meas_channel = entries[run].fields[7][0];
      meas_value = entries[run].words[1];
      meas_valid = (entries[run].fields[6] != 0);
      meas_none = (entries[run].fields[6] == 0);
      watching = (kind != RESET);
      @(negedge clk);
      meas_valid = 1'b0;
      meas_none = 1'b0;
      cycles = 1;

      if (kind == RESET) begin
        // assert core reset between clock edges in the chosen cycle
        while (cycles < entries[run].fields[2]) begin
          @(negedge clk);
          cycles++;
        end
        #(entries[run].fields[3]);
        resets++;
        if (busy) begin
          resets_inside++;
        end
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        #(entries[run].fields[3]);
        core_rst_n = 1'b1;
        while (!sync_rst_n) begin
          @(negedge clk);
        end
        if (busy) begin
          $display("kalman-unit: run %0d: busy after its reset", runs);
          failures++;
        end
        ready = 1'b1;
        fresh = 1'b1;
      end else begin
        while (!solution && cycles < 1000) begin
          @(negedge clk);
          cycles++;

          // submit the next run's pair and load while this one runs
          if (next_back && (cycles == 2) && (entries[run + 1].fields[8] != 0)) begin
            partner_meas = entries[run + 1].words[2];
            partner_epoch = entries[run + 1].words[3];
            partner_wr = 1'b1;
          end
          if (next_back && (cycles == 4) && (entries[run + 1].fields[5] != 0)) begin
            kf_load = 1'b1;
          end
          if (cycles == 3) begin
            partner_wr = 1'b0;
          end
          if (cycles == 5) begin
            kf_load = 1'b0;
          end
        end
        if (!solution) begin
          $display("kalman-unit: run %0d gave no solution in 1000 cycles", runs);
          failures++;
          break;
        end
        if (entries[run].fields[6] != 0 && entries[run].fields[4] != 0) begin
          if (cycles > longest[entries[run].fields[8] != 0][long_gap]) begin
            longest[entries[run].fields[8] != 0][long_gap] = cycles;
          end
        end
        expected_skipped += entries[run].fields[1];
        @(negedge clk);

        // a back-to-back run starts in this cycle, the first idle one
        if (busy) begin
          $display("kalman-unit: run %0d: busy in the cycle after its solution", runs);
          failures++;
        end
        ready = next_back;
        fresh = 1'b0;
      end

      // compare every register with the model
      for (int i = 0; i < 11; i++) begin
        if (registers[i] !== entries[run].words[14 + i]) begin
          if (failures < 20) begin
            $display("kalman-unit: run %0d (epoch %0d): %s 0x%08h, model 0x%08h", runs, entries[run].words[0], names[i], registers[i], entries[run].words[14 + i]);
          end
          failures++;
        end
      end
      runs++;
      if (runs % 2000 == 0) begin
        $display("kalman-unit: %0d runs, %0d differences", runs, failures);
      end
    end
    watching = 1'b0;

    // the unit must skip exactly the updates that the model skips
    if (skipped != expected_skipped) begin
      $display("kalman-unit: the unit skipped %0d gain phases, the model %0d", skipped, expected_skipped);
      failures++;
    end
    if (starts_after_solution != back_to_back) begin
      $display("kalman-unit: %0d starts in the cycle after a solution, %0d back-to-back runs", starts_after_solution, back_to_back);
      failures++;
    end

    $display("kalman-unit: %0d runs compared, %0d differences", runs, failures);
    $display("kalman-unit: %0d aborted updates, %0d resets inside a run (of %0d), %0d back-to-back starts", skipped, resets_inside, resets, starts_after_solution);
    $display("kalman-unit: longest run with a channel update and g of 0 or 1, without and with a pair: %0d and %0d cycles", longest[0][0], longest[1][0]);
    $display("kalman-unit: longest run with a channel update and a larger g, without and with a pair: %0d and %0d cycles", longest[0][1], longest[1][1]);
    if (runs == 0 || runs != entries.size() || failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
