// Filter against the reference model, run by run
module kalman_unit_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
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

  kalman dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sync_rst_n     (rst_n),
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

  string names[11] = '{"KF_X_OFFSET", "KF_X_RANGE", "KF_X_HW", "KF_P_OO", "KF_P_RR", "KF_P_HH",
                       "KF_P_OR", "KF_P_OH", "KF_P_RH", "KF_EPOCH", "KF_REJECTS"};

  initial begin
    string path;
    int file;
    int fields[5];
    logic [31:0] words[25];
    int runs;
    int failures;
    int cycles;
    int longest[2][2];
    int count;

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

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    runs = 0;
    failures = 0;
    longest = '{'{0, 0}, '{0, 0}};
    forever begin
      count = $fscanf(file, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]);
      if (count != 5) begin
        break;
      end
      for (int i = 0; i < 25; i++) begin
        count = $fscanf(file, "%h", words[i]);
      end

      // set the registers and submit the pair and the load, between clock edges
      @(negedge clk);
      kf_en = fields[0][0];
      q_offset = words[4];
      q_range = words[5];
      q_hw = words[6];
      r_rx = words[7];
      r_lb = words[8];
      r_partner = words[9];
      p0 = words[10];
      init_offset = words[11];
      init_range = words[12];
      init_hw = words[13];
      if (fields[4] != 0) begin
        partner_meas = words[2];
        partner_epoch = words[3];
        partner_wr = 1'b1;
        @(negedge clk);
        partner_wr = 1'b0;
        repeat (2) @(negedge clk);
      end
      if (fields[1] != 0) begin
        kf_load = 1'b1;
        @(negedge clk);
        kf_load = 1'b0;
      end

      // start the run, and count the cycles from the start pulse to the solution pulse
      epoch_count = words[0] + 32'd1;
      meas_channel = fields[3][0];
      meas_value = words[1];
      meas_valid = (fields[2] != 0);
      meas_none = (fields[2] == 0);
      @(negedge clk);
      meas_valid = 1'b0;
      meas_none = 1'b0;
      cycles = 1;
      while (!solution && cycles < 1000) begin
        @(negedge clk);
        cycles++;
      end
      if (!solution) begin
        $display("kalman-unit: run %0d gave no solution in 1000 cycles", runs);
        failures++;
        break;
      end
      if (fields[2] != 0 && fields[0] != 0) begin
        if (cycles > longest[fields[4] != 0][words[0] - registers[9] > 1]) begin
          longest[fields[4] != 0][words[0] - registers[9] > 1] = cycles;
        end
      end
      @(negedge clk);

      // compare every register with the model
      for (int i = 0; i < 11; i++) begin
        if (registers[i] !== words[14 + i]) begin
          if (failures < 20) begin
            $display("kalman-unit: run %0d (epoch %0d): %s 0x%08h, model 0x%08h", runs, words[0], names[i], registers[i], words[14 + i]);
          end
          failures++;
        end
      end
      runs++;
      if (runs % 2000 == 0) begin
        $display("kalman-unit: %0d runs, %0d differences", runs, failures);
      end
    end

    $display("kalman-unit: %0d runs compared, %0d differences", runs, failures);
    $display("kalman-unit: longest run with a channel update and g of 0 or 1, without and with a pair: %0d and %0d cycles", longest[0][0], longest[1][0]);
    $display("kalman-unit: longest run with a channel update and a larger g, without and with a pair: %0d and %0d cycles", longest[0][1], longest[1][1]);
    if (runs == 0 || failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
