// Carrier wipeoff and code replicas
module front_end
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // The unit has no clock gate of its own.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   scan_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [WORD_BITS-1:0]   rx_word,
  input  logic [WORD_BITS-1:0]   lb_word,
  input  logic                   epoch_start,
  input  logic                   epoch_cal,
  input  logic                   cfg_ranging,
  input  logic                   rx_running,
  input  logic                   lb_running,
  input  logic [3:0]             cfg_requant_shift,
  input  logic [31:0]            cfg_rx_carr_freq,
  input  logic [31:0]            cfg_rx_carr_phase,
  input  logic [31:0]            cfg_rx_code_rate,
  input  logic [10:0]            cfg_rx_code_sel,
  input  logic [12:0]            cfg_rx_slew,
  input  logic                   cfg_rx_slew_wr,
  input  logic [31:0]            cfg_lb_carr_freq,
  input  logic [31:0]            cfg_lb_carr_phase,
  input  logic [31:0]            cfg_lb_code_rate,
  input  logic [10:0]            cfg_lb_code_sel,
  input  logic [12:0]            cfg_lb_slew,
  input  logic                   cfg_lb_slew_wr,
  output logic [SAMPLE_BITS-1:0] sample_i,
  output logic [SAMPLE_BITS-1:0] sample_q,
  output logic                   sample_first,
  output logic                   sample_live,
  output logic [NUM_TAPS-1:0]    sample_chips,
  output logic [DELAY_BITS-1:0]  rx_rep_phase,
  output logic [DELAY_BITS-1:0]  lb_rep_phase,
  output logic                   rx_moving,
  output logic                   lb_moving
);

  // round(127 cos(2 pi k / 64)), halves away from zero
  localparam logic signed [7:0] COSINE [64] = '{
    8'sd127,  8'sd126,  8'sd125,  8'sd122,  8'sd117,  8'sd112,  8'sd106,  8'sd98,
    8'sd90,   8'sd81,   8'sd71,   8'sd60,   8'sd49,   8'sd37,   8'sd25,   8'sd12,
    8'sd0,   -8'sd12,  -8'sd25,  -8'sd37,  -8'sd49,  -8'sd60,  -8'sd71,  -8'sd81,
   -8'sd90,  -8'sd98,  -8'sd106, -8'sd112, -8'sd117, -8'sd122, -8'sd125, -8'sd126,
   -8'sd127, -8'sd126, -8'sd125, -8'sd122, -8'sd117, -8'sd112, -8'sd106, -8'sd98,
   -8'sd90,  -8'sd81,  -8'sd71,  -8'sd60,  -8'sd49,  -8'sd37,  -8'sd25,  -8'sd12,
    8'sd0,    8'sd12,   8'sd25,   8'sd37,   8'sd49,   8'sd60,   8'sd71,   8'sd81,
    8'sd90,   8'sd98,   8'sd106,  8'sd112,  8'sd117,  8'sd122,  8'sd125,  8'sd126
  };

  localparam logic signed [18:0] SAMPLE_MAX = 19'sd63;
  localparam logic signed [18:0] SAMPLE_MIN = -19'sd63;

  // replica control
  logic code_run;
  logic code_start;

  // read register stage
  logic                   lb_epoch;
  logic signed [9:0]      word_i;
  logic signed [9:0]      word_q;
  logic                   word_live;
  logic [31:0]            load_phase;
  logic [31:0]            load_freq;
  logic [31:0]            phase;
  logic [31:0]            freq;
  logic [31:0]            now_phase;
  logic [31:0]            now_freq;
  logic [5:0]             angle;
  logic signed [7:0]      cosine;
  logic signed [7:0]      sine;

  // product stage
  logic signed [16:0]     i_cos;
  logic signed [16:0]     q_sin;
  logic signed [16:0]     q_cos;
  logic signed [16:0]     i_sin;
  logic                   product_first;
  logic                   product_live;
  logic                   product_lb;

  // sum and requantize stage
  logic [3:0]             shift;
  logic signed [17:0]     mixed_i;
  logic signed [17:0]     mixed_q;
  logic signed [18:0]     half;
  logic signed [18:0]     scaled_i;
  logic signed [18:0]     scaled_q;
  logic                   sample_lb;

  // replicas
  logic [NUM_TAPS-1:0]    rx_chips;
  logic [NUM_TAPS-1:0]    lb_chips;

  // start both replicas at the first epoch start with ranging on
  // Ranging includes lb_adc_en, so the replicas run through every calibration
  // epoch that the schedule has decided, even after CAL_EN is cleared.
  assign code_start = epoch_start & cfg_ranging & ~code_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_run <= 1'b0;
    end else begin
      code_run <= cfg_ranging & (code_run | epoch_start);
    end
  end

  // select the epoch's channel
  assign lb_epoch = epoch_cal;
  assign word_i = lb_epoch ? lb_word[9:0] : rx_word[9:0];
  assign word_q = lb_epoch ? lb_word[19:10] : rx_word[19:10];
  // Blank a word flagged over range, because its clipped value would bias the sums.
  assign word_live = lb_epoch ? lb_running & ~lb_word[WORD_BITS-1] : rx_running & ~rx_word[WORD_BITS-1];

  // load the carrier at the epoch start, then advance every cycle
  // One NCO serves both channels, since the phase is reloaded at every epoch
  // start and only the epoch's channel is ever mixed.
  assign load_phase = lb_epoch ? cfg_lb_carr_phase : cfg_rx_carr_phase;
  assign load_freq = lb_epoch ? cfg_lb_carr_freq : cfg_rx_carr_freq;
  assign now_phase = epoch_start ? load_phase : phase;
  assign now_freq = epoch_start ? load_freq : freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (epoch_start | cfg_ranging) begin
      phase <= now_phase + now_freq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else if (epoch_start) begin
      freq <= load_freq;
    end
  end

  // look up cosine and sine of the phase
  assign angle = now_phase[31:26];
  assign cosine = COSINE[angle];
  assign sine = COSINE[angle - 6'd16];

  // multiply
  always_ff @(posedge clk) begin
    if (word_live) begin
      i_cos <= word_i * cosine;
      q_sin <= word_q * sine;
      q_cos <= word_q * cosine;
      i_sin <= word_i * sine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_live <= 1'b0;
      product_lb <= 1'b0;
    end else begin
      product_first <= epoch_start;
      product_live <= word_live;
      product_lb <= lb_epoch;
    end
  end

  // take the requantizer shift at the epoch start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd10;
    end else if (epoch_start) begin
      shift <= cfg_requant_shift;
    end
  end

  // rotate by minus the phase, round and scale
  assign mixed_i = i_cos + q_sin;
  assign mixed_q = q_cos - i_sin;
  assign half = 19'sd1 <<< (shift - 4'd1);
  assign scaled_i = (mixed_i + half) >>> shift;
  assign scaled_q = (mixed_q + half) >>> shift;

  // saturate symmetrically into the central sample register
  always_ff @(posedge clk) begin
    if (product_live) begin
      if (scaled_i > SAMPLE_MAX) begin
        sample_i <= 7'(SAMPLE_MAX);
      end else if (scaled_i < SAMPLE_MIN) begin
        sample_i <= 7'(SAMPLE_MIN);
      end else begin
        sample_i <= 7'(scaled_i);
      end
      if (scaled_q > SAMPLE_MAX) begin
        sample_q <= 7'(SAMPLE_MAX);
      end else if (scaled_q < SAMPLE_MIN) begin
        sample_q <= 7'(SAMPLE_MIN);
      end else begin
        sample_q <= 7'(scaled_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_first <= 1'b0;
      sample_live <= 1'b0;
      sample_lb <= 1'b0;
    end else begin
      sample_first <= product_first;
      sample_live <= product_live;
      sample_lb <= product_lb;
    end
  end

  // generate both channels' replicas
  code_replica #(
    .NUM_TAPS (NUM_TAPS)
  ) u_rx_code (
    .clk           (clk),
    .rst_n         (rst_n),
    .epoch_start   (epoch_start),
    .ranging       (cfg_ranging),
    .active        (code_run),
    .start         (code_start),
    .cfg_code_rate (cfg_rx_code_rate),
    .cfg_code_sel  (cfg_rx_code_sel),
    .cfg_slew      (cfg_rx_slew),
    .cfg_slew_wr   (cfg_rx_slew_wr),
    .chips         (rx_chips),
    .rep_phase     (rx_rep_phase),
    .moving        (rx_moving)
  );

  code_replica #(
    .NUM_TAPS (NUM_TAPS)
  ) u_lb_code (
    .clk           (clk),
    .rst_n         (rst_n),
    .epoch_start   (epoch_start),
    .ranging       (cfg_ranging),
    .active        (code_run),
    .start         (code_start),
    .cfg_code_rate (cfg_lb_code_rate),
    .cfg_code_sel  (cfg_lb_code_sel),
    .cfg_slew      (cfg_lb_slew),
    .cfg_slew_wr   (cfg_lb_slew_wr),
    .chips         (lb_chips),
    .rep_phase     (lb_rep_phase),
    .moving        (lb_moving)
  );

  // pair the taps' chips with the sample of the same channel
  assign sample_chips = sample_lb ? lb_chips : rx_chips;

endmodule
