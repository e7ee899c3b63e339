// Code replica whose slew starts on the replica's live term, as release 2.1's did (deliberate bad input)
module code_replica
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48,
  parameter int LAG = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  epoch_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  ranging,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  active,
  input  logic                  start,
  input  logic [31:0]           cfg_code_rate,
  input  logic [10:0]           cfg_code_sel,
  input  logic [12:0]           cfg_slew,
  input  logic                  cfg_slew_wr,
  output logic [NUM_TAPS-1:0]   chips,
  output logic [DELAY_BITS-1:0] rep_phase,
  output logic                  moving
);

  localparam int LINE = NUM_TAPS + LAG - 1;
  localparam logic [10:0] LAST_CHIP = 11'(CODE_CHIPS - 1);
  localparam logic [DELAY_BITS-1:0] PERIOD = DELAY_BITS'(EPOCH_CYCLES * 256);

  // NCO and generator state
  logic [31:0] fraction;
  logic [10:0] chip_count;
  logic [10:0] g1;
  logic [10:0] g2;
  logic [31:0] rate;
  logic [10:0] code_sel;

  // slew state
  logic        slew_pending;
  logic [12:0] slew_amount;
  logic [12:0] slew_count;
  logic        slew_start;
  logic [12:0] slew_length;
  logic        slew_go;
  logic        hold;

  logic        live;
  logic        step;
  logic [31:0] now_fraction;
  logic [10:0] now_count;
  logic [10:0] now_g1;
  logic [10:0] now_g2;
  logic [31:0] now_rate;
  logic [10:0] now_sel;
  logic [32:0] sum;
  logic        wrap;
  logic        chip;
  logic [DELAY_BITS-1:0] position;
  logic [LINE-1:0] line;

  // show the reset state until the first step
  assign now_fraction = active ? fraction : '0;
  assign now_count = active ? chip_count : '0;
  assign now_g1 = active ? g1 : '1;
  assign now_g2 = active ? g2 : cfg_code_sel;

  // take rate and code selection at the epoch start
  assign now_rate = epoch_start ? cfg_code_rate : rate;
  assign now_sel = epoch_start ? cfg_code_sel : code_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= 32'h4000_0000;
      code_sel <= 11'd1;
    end else if (epoch_start) begin
      rate <= cfg_code_rate;
      code_sel <= cfg_code_sel;
    end
  end

  // queue a slew until the next epoch start
  assign live = active | start;
  assign slew_start = epoch_start & live & (slew_pending | cfg_slew_wr);
  assign slew_length = cfg_slew_wr ? cfg_slew : slew_amount;
  assign slew_go = slew_start & (slew_length != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew_pending <= 1'b0;
    end else if (cfg_slew_wr | slew_start) begin
      slew_pending <= cfg_slew_wr & ~slew_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew_amount <= '0;
    end else if (cfg_slew_wr) begin
      slew_amount <= cfg_slew;
    end
  end

  // hold the NCO for the slew's length from the epoch start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew_count <= '0;
    end else if (slew_go) begin
      slew_count <= slew_length - 13'd1;
    end else if (slew_count != '0) begin
      slew_count <= slew_count - 13'd1;
    end
  end

  assign hold = slew_go | (slew_count != '0);

  // advance the fraction and step the generator on its carry
  assign sum = {1'b0, now_fraction} + {1'b0, now_rate};
  assign wrap = (now_count == LAST_CHIP);
  assign step = live & ~hold;

  // flag every cycle in which a slew or a hold stops the replica
  assign moving = ~step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      chip_count <= '0;
      g1 <= '1;
      g2 <= 11'd1;
    end else if (start | step) begin
      fraction <= now_fraction;
      chip_count <= now_count;
      g1 <= now_g1;
      g2 <= now_g2;
      if (step) begin
        fraction <= sum[31:0];
        if (sum[32]) begin
          if (wrap) begin
            chip_count <= '0;
            g1 <= '1;
            g2 <= now_sel;
          end else begin
            chip_count <= now_count + 11'd1;
            g1 <= {now_g1[9:0], now_g1[10] ^ now_g1[1]};
            g2 <= {now_g2[9:0], now_g2[10] ^ now_g2[7] ^ now_g2[4] ^ now_g2[1]};
          end
        end
      end
    end
  end

  // delay the chip for the taps
  // The line is LAG - 1 chips longer than the bank, so its outputs line up
  // with the sample after the mixer's two stages.
  assign chip = now_g1[10] ^ now_g2[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (live) begin
      line <= {line[LINE-2:0], chip};
    end
  end

  assign chips = line[LINE-1:LAG-1];

  // latch where the code period begins after this epoch start
  assign position = {now_count, now_fraction[31:22]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_phase <= '0;
    end else if (epoch_start) begin
      rep_phase <= (position == '0) ? '0 : PERIOD - position;
    end
  end

endmodule
