// Code delay discriminator
module discriminator
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]            cfg_block_len_m1,
  input  logic [15:0]           cfg_temp,

  input  logic                  hist_done,
  input  logic                  hist_done_channel,
  input  logic                  hist_done_valid,
  input  logic [3:0]            rx_newest_slot,
  input  logic [3:0]            lb_newest_slot,
  input  logic [15:0]           rx_newest_epoch,
  input  logic [15:0]           lb_newest_epoch,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           rx_slot_meta,
  input  logic [63:0]           lb_slot_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DELAY_BITS-1:0] rx_newest_rep,
  input  logic [DELAY_BITS-1:0] lb_newest_rep,

  output logic                  mem_req,
  output logic [1:0]            mem_sel,
  output logic [9:0]            mem_addr,
  input  logic                  mem_grant,
  input  logic                  mem_rvalid,
  input  logic [31:0]           mem_rdata,

  output logic                  busy,
  output logic [4:0]            rx_valid_run,
  output logic [4:0]            lb_valid_run,
  output logic                  meas_valid,
  output logic                  meas_none,
  output logic                  meas_channel,
  output logic [31:0]           meas_value,
  output logic [DELAY_BITS-1:0] meas_raw,
  output logic [31:0]           meas_peak,
  output logic [31:0]           meas_power,
  output logic [31:0]           meas_epoch
);

  localparam int POWER_BITS = 36;
  localparam int TERM_BITS = 32;
  localparam int DEN_BITS = POWER_BITS + 2;
  localparam int TABLE_ACC_BITS = 42;
  localparam int CORR_BITS = 35;
  localparam logic [5:0] LAST_TAP = 6'(NUM_TAPS - 1);
  localparam logic [DELAY_BITS:0] CODE_PERIOD = (DELAY_BITS + 1)'(EPOCH_CYCLES * 256);

  // sequencer states
  typedef enum logic [2:0] {
    IDLE,
    SUM,
    SLOPE,
    DIVIDE,
    OFFSET,
    RAW,
    WRAP,
    FINISH
  } state_t;

  // block counting
  logic [3:0] rx_block_count;
  logic [3:0] lb_block_count;
  logic       block_ready;
  logic       start;

  // run parameters
  state_t                state;
  logic                  channel;
  logic [3:0]            newest_slot;
  logic [2:0]            newest_occ;
  logic [15:0]           newest_epoch;
  logic [DELAY_BITS-1:0] newest_rep;
  logic [3:0]            block_len_m1;
  logic [7:0]            temp_index;
  logic [7:0]            temp_fraction;
  logic [63:0]           slot_meta;
  logic [3:0]            start_slot;
  // Only the occupancy field of the shifted slot records is read.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]           start_meta;
  logic [63:0]           next_meta;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]            start_occ;

  // read issue
  logic       issue_table;
  logic       issue_sum;
  logic [1:0] issue_entry;
  logic [5:0] issue_tap;
  logic [3:0] issue_epoch;
  logic [3:0] issue_slot;
  logic [2:0] issue_occ;
  logic [7:0] issue_base;
  logic [3:0] next_slot;
  logic       issue_last_epoch;
  logic [7:0] shifted_tap;
  logic       tap_outside;
  logic       load_request;
  logic       request_held;
  logic [2:0] request_tag;

  // read return
  logic [2:0] tag_fifo [4];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic [2:0] tag_count;
  logic [2:0] return_tag;
  logic [1:0] table_entry;
  logic [31:0] table_word [4];
  logic        tables_ready;

  // power pipeline
  logic                   word_valid;
  logic                   word_last;
  logic signed [15:0]     word_i;
  logic signed [15:0]     word_q;
  logic                   square_valid;
  logic                   square_last;
  logic signed [TERM_BITS-2:0] product_i;
  logic signed [TERM_BITS-2:0] product_q;
  logic [TERM_BITS-2:0]   square_i;
  logic [TERM_BITS-2:0]   square_q;
  logic                   power_fresh;
  logic                   power_full;
  logic [POWER_BITS-1:0]  power;

  // peak search
  logic [5:0]            peak_tap;
  logic [5:0]            kmax;
  logic [POWER_BITS-1:0] power_prev;
  logic [POWER_BITS-1:0] power_a;
  logic [POWER_BITS-1:0] power_b;
  logic [POWER_BITS-1:0] power_c;
  logic                  want_c;
  logic                  sum_done;

  // interpolation
  logic signed [POWER_BITS:0] slope_num;
  logic [DEN_BITS-2:0]        slope_half_den;
  logic [DEN_BITS-2:0]        curvature;
  logic [DEN_BITS-1:0]        num_magnitude;
  logic                       edge_peak;
  logic                       divider_start;
  logic                       divider_done;
  logic [7:0]                 quotient;
  logic signed [8:0]          delta;

  // raw delay
  logic signed [16:0]         peak_offset;
  logic signed [DELAY_BITS+1:0] raw_sum;
  logic [DELAY_BITS-1:0]      raw;

  // table correction
  logic                              corr_busy;
  logic                              corr_second;
  logic [3:0]                        corr_step;
  logic                              corr_done;
  logic signed [TABLE_ACC_BITS-1:0]  corr_acc;
  logic signed [32:0]                corr_diff;
  logic signed [CORR_BITS-1:0]       corr_total;

  // count consecutive valid epochs of each channel
  assign block_ready = hist_done & hist_done_valid &
                       ((hist_done_channel ? lb_block_count : rx_block_count) >= cfg_block_len_m1);
  assign start = block_ready & (state == IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_block_count <= '0;
      rx_valid_run <= '0;
    end else if (hist_done & ~hist_done_channel) begin
      if (!hist_done_valid || block_ready) begin
        rx_block_count <= '0;
      end else begin
        rx_block_count <= rx_block_count + 1'b1;
      end
      if (!hist_done_valid) begin
        rx_valid_run <= '0;
      end else if (rx_valid_run != 5'd16) begin
        rx_valid_run <= rx_valid_run + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_block_count <= '0;
      lb_valid_run <= '0;
    end else if (hist_done & hist_done_channel) begin
      if (!hist_done_valid || block_ready) begin
        lb_block_count <= '0;
      end else begin
        lb_block_count <= lb_block_count + 1'b1;
      end
      if (!hist_done_valid) begin
        lb_valid_run <= '0;
      end else if (lb_valid_run != 5'd16) begin
        lb_valid_run <= lb_valid_run + 1'b1;
      end
    end
  end

  // report an epoch that ends no block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_none <= 1'b0;
    end else begin
      meas_none <= hist_done & ~start;
    end
  end

  // take the block's parameters
  assign start_slot = hist_done_channel ? lb_newest_slot : rx_newest_slot;
  assign start_meta = (hist_done_channel ? lb_slot_meta : rx_slot_meta) >> {start_slot, 2'b00};
  assign start_occ = start_meta[2:0];

  always_ff @(posedge clk) begin
    if (start) begin
      channel <= hist_done_channel;
      block_len_m1 <= cfg_block_len_m1;
      temp_index <= cfg_temp[15:8];
      temp_fraction <= cfg_temp[7:0];
      newest_slot <= start_slot;
      newest_occ <= start_occ;
      newest_epoch <= hist_done_channel ? lb_newest_epoch : rx_newest_epoch;
      newest_rep <= hist_done_channel ? lb_newest_rep : rx_newest_rep;
    end
  end

  assign slot_meta = channel ? lb_slot_meta : rx_slot_meta;
  assign next_meta = slot_meta >> {next_slot, 2'b00};

  // walk the table entries, then every tap and block epoch
  assign issue_last_epoch = issue_epoch == block_len_m1;
  assign next_slot = issue_last_epoch ? newest_slot : issue_slot - 1'b1;
  assign shifted_tap = issue_base + {5'b0, issue_occ};
  assign tap_outside = shifted_tap >= 8'(NUM_TAPS);
  assign load_request = (issue_table | issue_sum) & (~request_held | mem_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_table <= 1'b0;
      issue_sum <= 1'b0;
    end else if (start) begin
      issue_table <= 1'b1;
    end else if (load_request) begin
      if (issue_table && issue_entry == 2'd3) begin
        issue_table <= 1'b0;
        issue_sum <= 1'b1;
      end
      if (issue_sum && issue_last_epoch && issue_tap == LAST_TAP) begin
        issue_sum <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_entry <= '0;
      issue_tap <= '0;
      issue_epoch <= '0;
    end else if (load_request) begin
      if (issue_table) begin
        issue_entry <= issue_entry + 1'b1;
      end else if (issue_last_epoch) begin
        issue_epoch <= '0;
        issue_tap <= issue_tap + 1'b1;
      end else begin
        issue_epoch <= issue_epoch + 1'b1;
      end
    end
  end

  // track the slot, its occupancy and the tap less the newest occupancy
  always_ff @(posedge clk) begin
    if (start) begin
      issue_slot <= start_slot;
      issue_occ <= start_occ;
      issue_base <= -{5'b0, start_occ};
    end else if (load_request && issue_sum) begin
      issue_slot <= next_slot;
      issue_occ <= next_meta[2:0];
      if (issue_last_epoch) begin
        issue_base <= issue_base + 1'b1;
      end
    end
  end

  // hold one request until granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_held <= 1'b0;
    end else if (load_request) begin
      request_held <= 1'b1;
    end else if (mem_grant) begin
      request_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      if (issue_table) begin
        mem_sel <= issue_entry[1] ? MEM_RX_TABLE : MEM_TX_TABLE;
        mem_addr <= {2'b00, (issue_entry[0] && temp_index != 8'hFF) ? temp_index + 1'b1 : temp_index};
        request_tag <= 3'b100;
      end else begin
        mem_sel <= channel ? MEM_LB_HIST : MEM_RX_HIST;
        mem_addr <= {issue_slot, shifted_tap[5:0]};
        request_tag <= {1'b0, tap_outside, issue_last_epoch};
      end
    end
  end

  assign mem_req = request_held & (tag_count != 3'd4);

  // queue each granted read's tag until its data returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (mem_grant) begin
        tag_write <= tag_write + 1'b1;
      end
      if (mem_rvalid) begin
        tag_read <= tag_read + 1'b1;
      end
      if (mem_grant && !mem_rvalid) begin
        tag_count <= tag_count + 1'b1;
      end else if (!mem_grant && mem_rvalid) begin
        tag_count <= tag_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_grant) begin
      tag_fifo[tag_write] <= request_tag;
    end
  end

  assign return_tag = tag_fifo[tag_read];

  // keep the four table entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_entry <= '0;
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= mem_rvalid & return_tag[2] & (table_entry == 2'd3);
      if (start) begin
        table_entry <= '0;
      end else if (mem_rvalid && return_tag[2]) begin
        table_entry <= table_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rvalid && return_tag[2]) begin
      table_word[table_entry] <= mem_rdata;
    end
  end

  // register each history word, taps outside the bank as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= mem_rvalid & ~return_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rvalid && !return_tag[2]) begin
      word_last <= return_tag[0];
      word_i <= return_tag[1] ? '0 : mem_rdata[31:16];
      word_q <= return_tag[1] ? '0 : mem_rdata[15:0];
    end
  end

  // square I and Q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= word_valid;
    end
  end

  assign product_i = word_i * word_i;
  assign product_q = word_q * word_q;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      square_last <= word_last;
      square_i <= product_i;
      square_q <= product_q;
    end
  end

  // sum the block's power for one tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_fresh <= 1'b1;
      power_full <= 1'b0;
    end else begin
      power_full <= square_valid & square_last;
      if (square_valid) begin
        power_fresh <= square_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      power <= (power_fresh ? '0 : power) + POWER_BITS'(square_i) + POWER_BITS'(square_q);
    end
  end

  // find the lowest tap of largest power and its neighbours
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_tap <= '0;
      sum_done <= 1'b0;
    end else begin
      sum_done <= power_full & (peak_tap == LAST_TAP);
      if (start) begin
        peak_tap <= '0;
      end else if (power_full) begin
        peak_tap <= peak_tap + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (power_full) begin
      power_prev <= power;
      if (peak_tap == '0 || power > power_b) begin
        power_b <= power;
        power_a <= power_prev;
        kmax <= peak_tap;
        want_c <= 1'b1;
      end else if (want_c) begin
        power_c <= power;
        want_c <= 1'b0;
      end
    end
  end

  // form the parabola's slope and curvature
  assign curvature = {power_b, 1'b0} - {1'b0, power_a} - {1'b0, power_c};

  always_ff @(posedge clk) begin
    if (state == SLOPE) begin
      slope_num <= $signed({1'b0, power_c}) - $signed({1'b0, power_a});
      slope_half_den <= curvature;
      edge_peak <= (kmax == '0) | (kmax == LAST_TAP);
    end
  end

  assign num_magnitude = DEN_BITS'(slope_num[POWER_BITS] ? -slope_num : slope_num);

  // divide for the fraction of a sample
  disc_divider #(
    .WIDTH         (DEN_BITS),
    .QUOTIENT_BITS (8)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (num_magnitude),
    .denominator ({slope_half_den, 1'b0}),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // sign the fraction, zero at an edge or a flat top
  always_ff @(posedge clk) begin
    if (divider_done) begin
      if (edge_peak || slope_half_den == '0) begin
        delta <= '0;
      end else if (slope_num[POWER_BITS]) begin
        delta <= -$signed({1'b0, quotient});
      end else begin
        delta <= $signed({1'b0, quotient});
      end
    end
  end

  // place the peak against the replica and the crossing
  always_ff @(posedge clk) begin
    if (state == OFFSET) begin
      peak_offset <= $signed({3'b0, kmax, 8'b0}) - $signed({6'b0, newest_occ, 8'b0}) - 17'(LATENCY_ALIGN * 256) + 17'(delta);
    end
  end

  always_ff @(posedge clk) begin
    if (state == RAW) begin
      raw_sum <= $signed({2'b00, newest_rep}) + (DELAY_BITS+2)'(peak_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRAP) begin
      if (raw_sum < 0) begin
        raw <= DELAY_BITS'(raw_sum + $signed({1'b0, CODE_PERIOD}));
      end else if (raw_sum >= $signed({1'b0, CODE_PERIOD})) begin
        raw <= DELAY_BITS'(raw_sum - $signed({1'b0, CODE_PERIOD}));
      end else begin
        raw <= DELAY_BITS'(raw_sum);
      end
    end
  end

  // interpolate each table by shift and add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_busy <= 1'b0;
      corr_second <= 1'b0;
      corr_step <= '0;
      corr_done <= 1'b0;
    end else if (start) begin
      corr_busy <= 1'b0;
      corr_second <= 1'b0;
      corr_step <= '0;
      corr_done <= 1'b0;
    end else if (tables_ready) begin
      corr_busy <= 1'b1;
    end else if (corr_busy) begin
      if (corr_step == 4'd8) begin
        corr_step <= '0;
        corr_second <= 1'b1;
        corr_busy <= ~corr_second;
        corr_done <= corr_second;
      end else begin
        corr_step <= corr_step + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tables_ready) begin
      corr_acc <= TABLE_ACC_BITS'($signed(table_word[0]));
      corr_diff <= $signed({table_word[1][31], table_word[1]}) - $signed({table_word[0][31], table_word[0]});
    end else if (corr_busy && corr_step == 4'd8) begin
      corr_acc <= TABLE_ACC_BITS'($signed(table_word[2]));
      corr_diff <= $signed({table_word[3][31], table_word[3]}) - $signed({table_word[2][31], table_word[2]});
    end else if (corr_busy) begin
      corr_acc <= (corr_acc <<< 1) + (temp_fraction[3'd7 - corr_step[2:0]] ? TABLE_ACC_BITS'(corr_diff) : '0);
    end
  end

  // add the transmit correction on loopback only
  always_ff @(posedge clk) begin
    if (start) begin
      corr_total <= '0;
    end else if (corr_busy && corr_step == 4'd8 && (corr_second || channel)) begin
      corr_total <= corr_total + CORR_BITS'(corr_acc >>> 8);
    end
  end

  // step through the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      divider_start <= 1'b0;
      meas_valid <= 1'b0;
    end else begin
      divider_start <= 1'b0;
      meas_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
          end
        end
        SUM: begin
          if (sum_done) begin
            state <= SLOPE;
          end
        end
        SLOPE: begin
          state <= DIVIDE;
          divider_start <= 1'b1;
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= RAW;
        end
        RAW: begin
          state <= WRAP;
        end
        WRAP: begin
          state <= FINISH;
        end
        default: begin
          if (corr_done) begin
            state <= IDLE;
            meas_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // form the measurement
  always_ff @(posedge clk) begin
    if (state == FINISH && corr_done) begin
      meas_value <= 32'($signed({1'b0, raw}) - corr_total);
    end
  end

  assign busy = state != IDLE;
  assign meas_channel = channel;
  assign meas_raw = raw;
  assign meas_peak = {7'b0, edge_peak, 7'b0, delta, 2'b0, kmax};
  assign meas_power = power_b[POWER_BITS-1:4];
  assign meas_epoch = {16'b0, newest_epoch};

endmodule
