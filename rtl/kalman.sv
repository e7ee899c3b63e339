// Offset, range and hardware delay filter
module kalman
  import twtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] epoch_count,
  input  logic        kf_en,
  input  logic        kf_load,
  input  logic [31:0] init_offset,
  input  logic [31:0] init_range,
  input  logic [31:0] init_hw,
  input  logic [31:0] q_offset,
  input  logic [31:0] q_range,
  input  logic [31:0] q_hw,
  input  logic [31:0] r_rx,
  input  logic [31:0] r_lb,
  input  logic [31:0] r_partner,
  input  logic [31:0] p0,
  input  logic        meas_valid,
  input  logic        meas_none,
  input  logic        meas_channel,
  input  logic [31:0] meas_value,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] meas_epoch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        partner_wr,
  input  logic [31:0] partner_meas,
  input  logic [31:0] partner_epoch,
  output logic        busy,
  output logic        solution,
  output logic        reject,
  output logic [31:0] x_offset,
  output logic [31:0] x_range,
  output logic [31:0] x_hw,
  output logic [31:0] p_oo,
  output logic [31:0] p_rr,
  output logic [31:0] p_hh,
  output logic [31:0] p_or,
  output logic [31:0] p_oh,
  output logic [31:0] p_rh,
  output logic [31:0] solution_epoch,
  output logic [15:0] rejects
);

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_TIME,
    PHASE_GATHER,
    PHASE_WRAP,
    PHASE_GAIN,
    PHASE_DRAIN,
    PHASE_PREDICT,
    PHASE_SEARCH,
    PHASE_MATCH,
    PHASE_FINISH
  } phase_t;

  typedef enum logic [2:0] {
    SOURCE_ROW_O,
    SOURCE_ROW_R,
    SOURCE_ROW_H,
    SOURCE_COLUMN,
    SOURCE_STATE,
    SOURCE_RING,
    SOURCE_RESULT
  } source_t;

  typedef enum logic [2:0] {
    EXTRA_ZERO,
    EXTRA_MEAS,
    EXTRA_NOISE,
    EXTRA_PROCESS,
    EXTRA_WRAP
  } extra_t;

  typedef enum logic [3:0] {
    SUM_NONE,
    SUM_COLUMN_O,
    SUM_COLUMN_R,
    SUM_COLUMN_H,
    SUM_VARIANCE,
    SUM_P_OO,
    SUM_P_RR,
    SUM_P_HH,
    SUM_DIVIDER
  } sum_dest_t;

  typedef enum logic [3:0] {
    ACC_X_O,
    ACC_X_R,
    ACC_X_H,
    ACC_P_OO,
    ACC_P_RR,
    ACC_P_HH,
    ACC_P_OR,
    ACC_P_OH,
    ACC_P_RH,
    ACC_D_O,
    ACC_D_R,
    ACC_D_H
  } acc_dest_t;

  // weights are {use, negate} for o, r and h
  localparam logic [5:0] ROW_PARTNER = 6'b11_10_10;
  localparam logic [5:0] ROW_RX = 6'b10_10_10;
  localparam logic [5:0] ROW_LB = 6'b00_00_10;

  // half a code period plus 2^13 periods, so that every wrap dividend is positive
  localparam logic [43:0] PERIOD = 44'(EPOCH_CYCLES) << FRAC_BITS;
  localparam logic [43:0] WRAP_OFFSET = (PERIOD >> 1) + (PERIOD << 13);

  // sequencer
  phase_t      phase;
  logic [2:0]  step;
  logic [1:0]  index;
  logic        partner_kind;
  logic [4:0]  count;
  logic        start;
  logic        advance;
  phase_t      next_phase;
  logic [2:0]  next_step;
  logic [1:0]  next_index;
  logic [4:0]  next_count;
  logic        next_partner_kind;
  phase_t      after_update;
  phase_t      after_channel;

  // run inputs
  logic        run_enable;
  logic        run_has_meas;
  logic        run_channel;
  logic [31:0] run_meas;
  logic [31:0] run_epoch;

  // time update over the epoch gap
  logic        fresh;
  logic [31:0] gap;
  logic        gap_short;
  logic        gap_long;
  logic [4:0]  gap_top;
  logic [32:0] scaled;
  logic [34:0] scaled_sum;
  logic [32:0] scaled_next;

  // partner pairs
  logic        partner_strobe;
  logic        pending;
  logic [31:0] pending_meas;
  logic [31:0] pending_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] pair_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        taken;
  logic        taken_recent;
  logic [31:0] taken_meas;
  logic [11:0] taken_tag;

  // covariance, with 8 fraction bits below the registers' LSB
  logic [39:0] cov_oo;
  logic [39:0] cov_rr;
  logic [39:0] cov_hh;
  logic [39:0] cov_or;
  logic [39:0] cov_oh;
  logic [39:0] cov_rh;

  // working values
  logic [41:0] column_o;
  logic [41:0] column_r;
  logic [41:0] column_h;
  logic [43:0] variance;
  logic [20:0] innovation;
  logic        variance_positive;
  logic [5:0]  row;
  logic [5:0]  negated_row;

  // adder controls
  logic        sum_issue;
  source_t     sum_source;
  logic [5:0]  sum_weights;
  extra_t      sum_extra;
  logic        sum_saturate;
  logic        sum_wide;
  sum_dest_t   sum_dest;
  logic [43:0] triple_a;
  logic [43:0] triple_b;
  logic [43:0] triple_c;
  logic [43:0] extra;
  logic [31:0] process_noise;
  logic [31:0] meas_noise;
  logic        sum_valid;
  logic [3:0]  sum_result_dest;
  logic [43:0] sum_result;
  logic        adder_busy;

  // divider controls
  logic        divide_gain;
  logic        divide_start;
  logic        divide_wrap;
  logic [42:0] dividend;
  logic        divider_busy;
  logic [17:0] gain;
  logic [20:0] wrapped;

  // multiply-accumulate controls
  logic        mac_issue;
  logic [43:0] mac_multiplicand;
  logic        mac_subtract;
  logic        mac_saturate;
  logic        mac_wide;
  logic        mac_loading;
  acc_dest_t   mac_dest;
  logic [3:0]  mac_addend_dest;
  logic [41:0] mac_addend;
  logic        mac_valid;
  logic [3:0]  mac_result_dest;
  logic [41:0] mac_result;
  logic        mac_busy;
  logic        mac_last;
  logic [2:0]  product;

  // ring
  logic        sweeping;
  logic [4:0]  sweep_count;
  logic        search_rotate;
  logic        ring_clear;
  logic        ring_write;
  logic        ring_rotate;
  logic        ring_valid;
  logic [11:0] ring_tag;
  logic [20:0] ring_prediction;
  logic        ring_hit;
  logic        matched;
  logic [20:0] match_prediction;

  // end of run
  logic        load_request;
  logic        load_taken;
  logic        finish;
  logic        load;
  logic        reject_event;

  assign start = (phase == PHASE_IDLE) && (meas_valid || meas_none);
  assign finish = (phase == PHASE_FINISH) && !sweeping;
  assign load = finish && load_taken;
  assign busy = (phase != PHASE_IDLE);
  assign solution = finish;
  assign advance = start || busy;

  // latch the run's inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable <= 1'b0;
      run_has_meas <= 1'b0;
    end else if (start) begin
      run_enable <= kf_en;
      run_has_meas <= meas_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start && meas_valid) begin
      run_channel <= meas_channel;
      run_meas <= meas_value;
    end
  end

  // number the run by the epoch whose end started it
  always_ff @(posedge clk) begin
    if (start) begin
      run_epoch <= epoch_count - 32'd1;
    end
  end

  // count the epochs since the previous run, 1 after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (finish) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gap <= fresh ? 32'd1 : (epoch_count + ~solution_epoch);
    end
  end

  // start the multiplier at the last bit in steady ranging
  assign gap_short = (gap[31:1] == '0);
  assign gap_long = (gap[31:11] != '0);
  assign gap_top = gap_short ? 5'd0 : 5'd31;

  // hold a LOAD request for the first run that starts after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_request <= 1'b0;
    end else if (kf_load) begin
      load_request <= 1'b1;
    end else if (start) begin
      load_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_taken <= 1'b0;
    end else if (start) begin
      load_taken <= load_request;
    end
  end

  // take a submitted pair one cycle after its strobe, when the registers hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partner_strobe <= 1'b0;
    end else if (partner_wr || partner_strobe) begin
      partner_strobe <= partner_wr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (partner_strobe) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (partner_strobe) begin
      pending_meas <= partner_meas;
      pending_tag <= partner_epoch;
    end
  end

  // hand the pending pair to the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (start) begin
      taken <= pending;
    end
  end

  assign pair_age = epoch_count + ~pending_tag;

  // Keep 12 bits of the pair's epoch, and whether it lies 0 to 2,047 epochs before the run's own
  // epoch, because the ring holds nothing older and a later epoch cannot have been stored.
  always_ff @(posedge clk) begin
    if (start && pending) begin
      taken_meas <= pending_meas;
      taken_tag <= pending_tag[11:0];
      taken_recent <= (pair_age[31:11] == '0);
    end
  end

  // select the measurement row and its noise
  always_comb begin
    if (partner_kind) begin
      row = ROW_PARTNER;
      meas_noise = r_partner;
    end else if (run_channel) begin
      row = ROW_LB;
      meas_noise = r_lb;
    end else begin
      row = ROW_RX;
      meas_noise = r_rx;
    end
  end

  assign negated_row = row ^ {1'b0, row[5], 1'b0, row[3], 1'b0, row[1]};
  assign variance_positive = !variance[43] && (variance != '0);
  assign ring_hit = taken_recent && ring_valid && (ring_tag == taken_tag);

  // choose what follows an update
  assign after_channel = (run_enable && taken) ? PHASE_SEARCH : PHASE_FINISH;

  always_comb begin
    if (partner_kind) begin
      after_update = PHASE_FINISH;
    end else if (!run_channel) begin
      after_update = PHASE_PREDICT;
    end else begin
      after_update = after_channel;
    end
  end

  // sequence the run
  always_comb begin
    next_phase = phase;
    next_step = step;
    next_index = index;
    next_count = count;
    next_partner_kind = partner_kind;
    sum_issue = 1'b0;
    sum_source = SOURCE_ROW_O;
    sum_weights = '0;
    sum_extra = EXTRA_ZERO;
    sum_saturate = 1'b0;
    sum_wide = 1'b0;
    sum_dest = SUM_NONE;
    divide_gain = 1'b0;
    mac_issue = 1'b0;
    search_rotate = 1'b0;
    reject_event = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (start) begin
          next_phase = PHASE_TIME;
          next_step = 3'd0;
          next_index = 2'd0;
          next_partner_kind = 1'b0;
        end
      end

      // add g times the process noise to the diagonal, one term after the other
      PHASE_TIME: begin
        case (step)
          3'd0: begin
            next_count = gap_top;
            next_step = 3'd1;
          end
          3'd1: begin
            next_count = count - 5'd1;
            if (count == 5'd0) begin
              next_step = 3'd2;
            end
          end
          3'd2: begin
            sum_issue = 1'b1;
            sum_extra = EXTRA_PROCESS;
            sum_saturate = 1'b1;
            sum_wide = 1'b1;
            next_count = gap_top;
            next_index = index + 2'd1;
            next_step = (index == 2'd2) ? 3'd3 : 3'd1;
            case (index)
              2'd0: begin
                sum_source = SOURCE_ROW_O;
                sum_weights = 6'b10_00_00;
                sum_dest = SUM_P_OO;
              end
              2'd1: begin
                sum_source = SOURCE_ROW_R;
                sum_weights = 6'b00_10_00;
                sum_dest = SUM_P_RR;
              end
              default: begin
                sum_source = SOURCE_ROW_H;
                sum_weights = 6'b00_00_10;
                sum_dest = SUM_P_HH;
              end
            endcase
          end
          default: begin
            if (!adder_busy) begin
              next_step = 3'd0;
              next_index = 2'd0;
              next_count = 5'd0;
              next_phase = (run_enable && run_has_meas) ? PHASE_GATHER : after_channel;
            end
          end
        endcase
      end

      // form the column, the innovation and the variance
      PHASE_GATHER: begin
        next_step = step + 3'd1;
        case (step)
          3'd0: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_ROW_O;
            sum_weights = row;
            sum_dest = SUM_COLUMN_O;
          end
          3'd1: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_ROW_R;
            sum_weights = row;
            sum_dest = SUM_COLUMN_R;
          end
          3'd2: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_ROW_H;
            sum_weights = row;
            sum_dest = SUM_COLUMN_H;
          end
          3'd3: begin
            sum_issue = 1'b1;
            sum_source = partner_kind ? SOURCE_RING : SOURCE_STATE;
            sum_weights = partner_kind ? 6'b11_00_00 : negated_row;
            sum_extra = EXTRA_MEAS;
          end
          3'd4: begin
            // wait for the difference
          end
          3'd5: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_RESULT;
            sum_weights = 6'b10_00_00;
            sum_extra = EXTRA_WRAP;
            sum_dest = SUM_DIVIDER;
          end
          3'd6: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_COLUMN;
            sum_weights = row;
            sum_extra = EXTRA_NOISE;
            sum_dest = SUM_VARIANCE;
          end
          default: begin
            next_step = step;
            if (!adder_busy) begin
              next_phase = PHASE_WRAP;
              next_step = 3'd0;
            end
          end
        endcase
      end

      // wait for the wrapped innovation, then skip a variance that is not positive
      PHASE_WRAP: begin
        if (!divider_busy) begin
          next_index = 2'd0;
          next_phase = variance_positive ? PHASE_GAIN : after_update;
        end
      end

      // divide each gain and apply it
      PHASE_GAIN: begin
        case (step)
          3'd0: begin
            divide_gain = 1'b1;
            next_step = 3'd1;
          end
          3'd1: begin
            if (!divider_busy) begin
              next_step = 3'd2;
            end
          end
          default: begin
            mac_issue = 1'b1;
            next_step = step + 3'd1;
            if (mac_last) begin
              next_step = 3'd0;
              next_index = index + 2'd1;
              if (index == 2'd2) begin
                next_phase = PHASE_DRAIN;
              end
            end
          end
        endcase
      end

      PHASE_DRAIN: begin
        if (!mac_busy) begin
          next_phase = after_update;
          next_step = 3'd0;
        end
      end

      // store the wrapped prediction once the age check has passed the whole ring
      PHASE_PREDICT: begin
        case (step)
          3'd0: begin
            if (!sweeping) begin
              sum_issue = 1'b1;
              sum_source = SOURCE_STATE;
              sum_weights = ROW_PARTNER;
              sum_saturate = 1'b1;
              next_step = 3'd1;
            end
          end
          3'd1: begin
            next_step = 3'd2;
          end
          3'd2: begin
            sum_issue = 1'b1;
            sum_source = SOURCE_RESULT;
            sum_weights = 6'b10_00_00;
            sum_extra = EXTRA_WRAP;
            sum_dest = SUM_DIVIDER;
            next_step = 3'd3;
          end
          default: begin
            if (!adder_busy && !divider_busy) begin
              next_phase = after_channel;
              next_step = 3'd0;
            end
          end
        endcase
      end

      // read all 32 entries at the tail, oldest first, so the last hit is the newest
      PHASE_SEARCH: begin
        if (!sweeping) begin
          search_rotate = 1'b1;
          next_count = count + 5'd1;
          if (count == 5'd31) begin
            next_phase = PHASE_MATCH;
          end
        end
      end

      PHASE_MATCH: begin
        if (matched) begin
          next_phase = PHASE_GATHER;
          next_step = 3'd0;
          next_partner_kind = 1'b1;
        end else begin
          reject_event = 1'b1;
          next_phase = PHASE_FINISH;
        end
      end

      default: begin
        if (!sweeping) begin
          next_phase = PHASE_IDLE;
        end
      end
    endcase
  end

  // The phase, the sweep flag and the reject strobe reach the ranging gate's enable through
  // solution and reject, so they take the clocked reset. The ranging gate is open while either core
  // reset is asserted, so they see its edges.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      phase <= PHASE_IDLE;
    end else if (advance) begin
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      index <= '0;
      count <= '0;
      partner_kind <= 1'b0;
    end else if (advance) begin
      step <= next_step;
      index <= next_index;
      count <= next_count;
      partner_kind <= next_partner_kind;
    end
  end

  // multiply the process noise by the gap, top bit first
  always_comb begin
    scaled_sum = {scaled[32], scaled, 1'b0};
    if (gap[count]) begin
      scaled_sum = scaled_sum + {{3{process_noise[31]}}, process_noise};
    end
  end

  // Limit the partial product to -2^32 .. 2^32 - 1. Every partial product has the sign of Q, so
  // a limited one stays limited, and a term that large saturates the diagonal whatever it holds.
  always_comb begin
    if (scaled_sum[34:32] == 3'b000 || scaled_sum[34:32] == 3'b111) begin
      scaled_next = scaled_sum[32:0];
    end else if (scaled_sum[34]) begin
      scaled_next = {1'b1, 32'd0};
    end else begin
      scaled_next = {1'b0, {32{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == PHASE_TIME) && (step != 3'd1)) begin
      scaled <= '0;
    end else if (phase == PHASE_TIME) begin
      scaled <= scaled_next;
    end
  end

  // Rotate the ring once round from the start of every run, beside the other phases, so that the
  // age check reaches every entry. The prediction write, the search and the end of the run wait
  // for it. After a gap of 2,048 epochs or more the ring is cleared instead.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      sweeping <= 1'b0;
    end else if (start) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweeping <= (sweep_count != 5'd31);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (start) begin
      sweep_count <= '0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 5'd1;
    end
  end

  // keep the newest entry that matches the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= 1'b0;
    end else if (start) begin
      matched <= 1'b0;
    end else if (search_rotate && ring_hit) begin
      matched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_rotate && ring_hit) begin
      match_prediction <= ring_prediction;
    end
  end

  // gather the adder's terms
  always_comb begin
    case (sum_source)
      SOURCE_ROW_O: begin
        triple_a = {{4{cov_oo[39]}}, cov_oo};
        triple_b = {{4{cov_or[39]}}, cov_or};
        triple_c = {{4{cov_oh[39]}}, cov_oh};
      end
      SOURCE_ROW_R: begin
        triple_a = {{4{cov_or[39]}}, cov_or};
        triple_b = {{4{cov_rr[39]}}, cov_rr};
        triple_c = {{4{cov_rh[39]}}, cov_rh};
      end
      SOURCE_ROW_H: begin
        triple_a = {{4{cov_oh[39]}}, cov_oh};
        triple_b = {{4{cov_rh[39]}}, cov_rh};
        triple_c = {{4{cov_hh[39]}}, cov_hh};
      end
      SOURCE_COLUMN: begin
        triple_a = {{2{column_o[41]}}, column_o};
        triple_b = {{2{column_r[41]}}, column_r};
        triple_c = {{2{column_h[41]}}, column_h};
      end
      SOURCE_STATE: begin
        triple_a = {{12{x_offset[31]}}, x_offset};
        triple_b = {{12{x_range[31]}}, x_range};
        triple_c = {{12{x_hw[31]}}, x_hw};
      end
      SOURCE_RING: begin
        triple_a = {{23{match_prediction[20]}}, match_prediction};
        triple_b = '0;
        triple_c = '0;
      end
      default: begin
        triple_a = sum_result;
        triple_b = '0;
        triple_c = '0;
      end
    endcase
  end

  always_comb begin
    case (index)
      2'd0: process_noise = q_offset;
      2'd1: process_noise = q_range;
      default: process_noise = q_hw;
    endcase
  end

  always_comb begin
    case (sum_extra)
      EXTRA_MEAS: extra = partner_kind ? {{12{taken_meas[31]}}, taken_meas} : {{12{run_meas[31]}}, run_meas};
      EXTRA_NOISE: extra = {{4{meas_noise[31]}}, meas_noise, 8'd0};
      EXTRA_PROCESS: extra = {{3{scaled[32]}}, scaled, 8'd0};
      EXTRA_WRAP: extra = WRAP_OFFSET;
      default: extra = '0;
    endcase
  end

  kalman_adder u_adder (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (sum_issue),
    .operand_a    (sum_weights[5] ? triple_a : 44'd0),
    .operand_b    (sum_weights[3] ? triple_b : 44'd0),
    .operand_c    (sum_weights[1] ? triple_c : 44'd0),
    .operand_d    (extra),
    .negate       ({sum_weights[0], sum_weights[2], sum_weights[4]}),
    .saturate     (sum_saturate),
    .wide         (sum_wide),
    .dest         (sum_dest),
    .busy         (adder_busy),
    .result_valid (sum_valid),
    .result_dest  (sum_result_dest),
    .result       (sum_result)
  );

  // store the adder's results
  always_ff @(posedge clk) begin
    if (sum_valid && (sum_result_dest == SUM_COLUMN_O)) begin
      column_o <= sum_result[41:0];
    end else if (mac_valid && (mac_result_dest == ACC_D_O)) begin
      column_o <= mac_result;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_result_dest == SUM_COLUMN_R)) begin
      column_r <= sum_result[41:0];
    end else if (mac_valid && (mac_result_dest == ACC_D_R)) begin
      column_r <= mac_result;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_result_dest == SUM_COLUMN_H)) begin
      column_h <= sum_result[41:0];
    end else if (mac_valid && (mac_result_dest == ACC_D_H)) begin
      column_h <= mac_result;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && (sum_result_dest == SUM_VARIANCE)) begin
      variance <= sum_result;
    end
  end

  // divide the wrap dividend or a column term
  assign divide_start = divide_gain || (sum_valid && (sum_result_dest == SUM_DIVIDER));
  assign divide_wrap = !divide_gain;

  always_comb begin
    if (!divide_gain) begin
      dividend = {8'd0, sum_result[34:0]};
    end else if (index == 2'd0) begin
      dividend = {column_o[41], column_o};
    end else if (index == 2'd1) begin
      dividend = {column_r[41], column_r};
    end else begin
      dividend = {column_h[41], column_h};
    end
  end

  kalman_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (divide_start),
    .wrap       (divide_wrap),
    .dividend   (dividend),
    .variance   (variance[42:0]),
    .busy       (divider_busy),
    .gain       (gain),
    .innovation (wrapped)
  );

  always_ff @(posedge clk) begin
    if ((phase == PHASE_WRAP) && !divider_busy) begin
      innovation <= wrapped;
    end
  end

  // pick each product of the gain
  // With d = g - S K, each term K_a g_b + K_b d_a (a before b) is the update's share of
  // K g' + g K' - S K K', the Joseph form, which keeps P positive semidefinite whatever the
  // gain's rounding. The residual d_a comes first, so that the variance's second term can use it.
  // d_a replaces g_a in its column register. Its result lands three cycles after its issue, one
  // cycle after the issue of K_a g_a, the last product that reads g_a.
  assign product = step - 3'd2;

  always_comb begin
    mac_multiplicand = {{2{column_o[41]}}, column_o};
    mac_subtract = 1'b1;
    mac_saturate = 1'b1;
    mac_wide = 1'b1;
    mac_loading = 1'b0;
    mac_dest = ACC_P_OO;
    mac_last = (product == 3'd5);
    case (product)
      3'd0: begin
        mac_multiplicand = variance;
        mac_saturate = 1'b0;
        case (index)
          2'd0: mac_dest = ACC_D_O;
          2'd1: mac_dest = ACC_D_R;
          default: mac_dest = ACC_D_H;
        endcase
      end
      3'd1: begin
        mac_multiplicand = {{23{innovation[20]}}, innovation};
        mac_subtract = 1'b0;
        mac_wide = 1'b0;
        case (index)
          2'd0: mac_dest = ACC_X_O;
          2'd1: mac_dest = ACC_X_R;
          default: mac_dest = ACC_X_H;
        endcase
      end
      3'd2: begin
        case (index)
          2'd0: begin
            mac_multiplicand = {{2{column_o[41]}}, column_o};
            mac_dest = ACC_P_OO;
          end
          2'd1: begin
            mac_multiplicand = {{2{column_r[41]}}, column_r};
            mac_dest = ACC_P_RR;
          end
          default: begin
            mac_multiplicand = {{2{column_h[41]}}, column_h};
            mac_dest = ACC_P_HH;
          end
        endcase
      end
      3'd3: begin
        case (index)
          2'd0: begin
            mac_multiplicand = {{2{column_r[41]}}, column_r};
            mac_dest = ACC_P_OR;
          end
          2'd1: begin
            mac_multiplicand = {{2{column_h[41]}}, column_h};
            mac_dest = ACC_P_RH;
          end
          default: begin
            mac_multiplicand = {{2{column_o[41]}}, column_o};
            mac_dest = ACC_P_OH;
          end
        endcase
      end
      3'd4: begin
        case (index)
          2'd0: begin
            mac_multiplicand = {{2{column_h[41]}}, column_h};
            mac_dest = ACC_P_OH;
          end
          2'd1: begin
            mac_multiplicand = {{2{column_o[41]}}, column_o};
            mac_dest = ACC_P_OR;
          end
          default: begin
            mac_multiplicand = {{2{column_r[41]}}, column_r};
            mac_dest = ACC_P_RH;
          end
        endcase
      end
      default: begin
        // Add six LSBs to the variance, which covers the rounding of this update's six terms.
        mac_loading = 1'b1;
        case (index)
          2'd0: begin
            mac_multiplicand = {{2{column_o[41]}}, column_o};
            mac_dest = ACC_P_OO;
          end
          2'd1: begin
            mac_multiplicand = {{2{column_r[41]}}, column_r};
            mac_dest = ACC_P_RR;
          end
          default: begin
            mac_multiplicand = {{2{column_h[41]}}, column_h};
            mac_dest = ACC_P_HH;
          end
        endcase
      end
    endcase
  end

  always_comb begin
    case (mac_addend_dest)
      ACC_X_O: mac_addend = {{10{x_offset[31]}}, x_offset};
      ACC_X_R: mac_addend = {{10{x_range[31]}}, x_range};
      ACC_X_H: mac_addend = {{10{x_hw[31]}}, x_hw};
      ACC_P_OO: mac_addend = {{2{cov_oo[39]}}, cov_oo};
      ACC_P_RR: mac_addend = {{2{cov_rr[39]}}, cov_rr};
      ACC_P_HH: mac_addend = {{2{cov_hh[39]}}, cov_hh};
      ACC_P_OR: mac_addend = {{2{cov_or[39]}}, cov_or};
      ACC_P_OH: mac_addend = {{2{cov_oh[39]}}, cov_oh};
      ACC_P_RH: mac_addend = {{2{cov_rh[39]}}, cov_rh};
      ACC_D_O: mac_addend = column_o;
      ACC_D_R: mac_addend = column_r;
      default: mac_addend = column_h;
    endcase
  end

  kalman_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (mac_issue),
    .multiplicand (mac_multiplicand),
    .multiplier   (gain),
    .subtract     (mac_subtract),
    .saturate     (mac_saturate),
    .wide         (mac_wide),
    .loading      (mac_loading),
    .dest         (mac_dest),
    .busy         (mac_busy),
    .addend_dest  (mac_addend_dest),
    .addend       (mac_addend),
    .result_valid (mac_valid),
    .result_dest  (mac_result_dest),
    .result       (mac_result)
  );

  // update the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_offset <= '0;
    end else if (load) begin
      x_offset <= init_offset;
    end else if (mac_valid && (mac_result_dest == ACC_X_O)) begin
      x_offset <= mac_result[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_range <= '0;
    end else if (load) begin
      x_range <= init_range;
    end else if (mac_valid && (mac_result_dest == ACC_X_R)) begin
      x_range <= mac_result[31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_hw <= '0;
    end else if (load) begin
      x_hw <= init_hw;
    end else if (mac_valid && (mac_result_dest == ACC_X_H)) begin
      x_hw <= mac_result[31:0];
    end
  end

  // show the covariance at the registers' LSB
  assign p_oo = cov_oo[39:8];
  assign p_rr = cov_rr[39:8];
  assign p_hh = cov_hh[39:8];
  assign p_or = cov_or[39:8];
  assign p_oh = cov_oh[39:8];
  assign p_rh = cov_rh[39:8];

  // update the diagonal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_oo <= '0;
    end else if (load) begin
      cov_oo <= {p0, 8'd0};
    end else if (sum_valid && (sum_result_dest == SUM_P_OO)) begin
      cov_oo <= sum_result[39:0];
    end else if (mac_valid && (mac_result_dest == ACC_P_OO)) begin
      cov_oo <= mac_result[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rr <= '0;
    end else if (load) begin
      cov_rr <= {p0, 8'd0};
    end else if (sum_valid && (sum_result_dest == SUM_P_RR)) begin
      cov_rr <= sum_result[39:0];
    end else if (mac_valid && (mac_result_dest == ACC_P_RR)) begin
      cov_rr <= mac_result[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_hh <= '0;
    end else if (load) begin
      cov_hh <= {p0, 8'd0};
    end else if (sum_valid && (sum_result_dest == SUM_P_HH)) begin
      cov_hh <= sum_result[39:0];
    end else if (mac_valid && (mac_result_dest == ACC_P_HH)) begin
      cov_hh <= mac_result[39:0];
    end
  end

  // update the off-diagonal terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_or <= '0;
    end else if (load) begin
      cov_or <= '0;
    end else if (mac_valid && (mac_result_dest == ACC_P_OR)) begin
      cov_or <= mac_result[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_oh <= '0;
    end else if (load) begin
      cov_oh <= '0;
    end else if (mac_valid && (mac_result_dest == ACC_P_OH)) begin
      cov_oh <= mac_result[39:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_rh <= '0;
    end else if (load) begin
      cov_rh <= '0;
    end else if (mac_valid && (mac_result_dest == ACC_P_RH)) begin
      cov_rh <= mac_result[39:0];
    end
  end

  // keep the predictions
  assign ring_write = (phase == PHASE_PREDICT) && (step == 3'd3) && !adder_busy && !divider_busy;
  assign ring_rotate = sweeping || search_rotate;
  assign ring_clear = load || (sweeping && gap_long);

  kalman_ring u_ring (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (ring_clear),
    .write            (ring_write),
    .rotate           (ring_rotate),
    .run_tag          (run_epoch[11:0]),
    .write_prediction (wrapped),
    .tail_valid       (ring_valid),
    .tail_tag         (ring_tag),
    .tail_prediction  (ring_prediction)
  );

  // report the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solution_epoch <= '0;
    end else if (finish) begin
      solution_epoch <= run_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      reject <= 1'b0;
    end else if (reject_event || reject) begin
      reject <= reject_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejects <= '0;
    end else if (reject_event && (rejects != 16'hFFFF)) begin
      rejects <= rejects + 16'd1;
    end
  end

endmodule
