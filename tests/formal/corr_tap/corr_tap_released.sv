// Correlator tap, released version of release 1.1
module corr_tap_released
  import twtt_pkg::*;
(
  input  logic                   clk_active,
  input  logic                   clk_idle,
  input  logic [SAMPLE_BITS-1:0] sample_i,
  input  logic [SAMPLE_BITS-1:0] sample_q,
  input  logic                   chip,
  input  logic                   first,
  input  logic [ACC_BITS-4:0]    shift_i,
  input  logic [ACC_BITS-4:0]    shift_q,
  output logic [ACC_BITS-4:0]    idle_i,
  output logic [ACC_BITS-4:0]    idle_q
);

  localparam int EXTEND = ACC_BITS - SAMPLE_BITS;

  logic [ACC_BITS-1:0]    active_i;
  logic [ACC_BITS-1:0]    active_q;
  logic [ACC_BITS-1:0]    base_i;
  logic [ACC_BITS-1:0]    base_q;
  logic [SAMPLE_BITS-1:0] flip_i;
  logic [SAMPLE_BITS-1:0] flip_q;
  logic [ACC_BITS-1:0]    term_i;
  logic [ACC_BITS-1:0]    term_q;
  logic [ACC_BITS-1:0]    carry;

  // restart the sum with the first sample
  assign base_i = first ? '0 : active_i;
  assign base_q = first ? '0 : active_q;

  // negate by the chip as inverted bits plus a carry in
  assign flip_i = sample_i ^ {SAMPLE_BITS{chip}};
  assign flip_q = sample_q ^ {SAMPLE_BITS{chip}};
  assign term_i = {{EXTEND{flip_i[SAMPLE_BITS-1]}}, flip_i};
  assign term_q = {{EXTEND{flip_q[SAMPLE_BITS-1]}}, flip_q};
  assign carry = {{(ACC_BITS-1){1'b0}}, chip};

  // accumulate into the active slot
  always_ff @(posedge clk_active) begin
    active_i <= base_i + term_i + carry;
    active_q <= base_q + term_q + carry;
  end

  // take the finished sum at the swap, then shift towards tap 0
  // The three low bits cannot reach the rounded dump word, so the idle slot
  // leaves them out.
  always_ff @(posedge clk_idle) begin
    if (first) begin
      idle_i <= active_i[ACC_BITS-1:3];
      idle_q <= active_q[ACC_BITS-1:3];
    end else begin
      idle_i <= shift_i;
      idle_q <= shift_q;
    end
  end

endmodule
