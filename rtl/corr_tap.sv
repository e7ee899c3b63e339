// Correlator tap
module corr_tap
  import twtt_pkg::*;
(
  input  logic                   clk_active,
  input  logic                   clk_idle,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] sample_i,
  input  logic [SAMPLE_BITS-1:0] sample_q,
  input  logic                   chip,
  input  logic                   first,
  input  logic [ACC_BITS-4:0]    shift_i,
  input  logic [ACC_BITS-4:0]    shift_q,
  output logic [ACC_BITS-4:0]    idle_i,
  output logic [ACC_BITS-4:0]    idle_q
);

  localparam int LOW_BITS = 8;
  localparam int HIGH_BITS = ACC_BITS - LOW_BITS;
  localparam int EXTEND = LOW_BITS - SAMPLE_BITS;

  logic [LOW_BITS-1:0]    low_i;
  logic [LOW_BITS-1:0]    low_q;
  logic [HIGH_BITS-1:0]   high_i;
  logic [HIGH_BITS-1:0]   high_q;
  logic [LOW_BITS-1:0]    base_i;
  logic [LOW_BITS-1:0]    base_q;
  logic [SAMPLE_BITS-1:0] flip_i;
  logic [SAMPLE_BITS-1:0] flip_q;
  logic [LOW_BITS-1:0]    term_i;
  logic [LOW_BITS-1:0]    term_q;
  logic [LOW_BITS:0]      low_sum_i;
  logic [LOW_BITS:0]      low_sum_q;
  logic                   sign_i;
  logic                   sign_q;
  logic                   carry_i;
  logic                   carry_q;
  logic                   move_i;
  logic                   move_q;
  logic                   rise_i;
  logic                   rise_q;
  logic [HIGH_BITS-1:0]   upper_i;
  logic [HIGH_BITS-1:0]   upper_q;
  logic                   fill_i;
  logic                   fill_q;
  logic [HIGH_BITS-1:0]   restart_i;
  logic [HIGH_BITS-1:0]   restart_q;
  logic                   clk_high_i;
  logic                   clk_high_q;

  // restart the sum with the first sample
  assign base_i = first ? '0 : low_i;
  assign base_q = first ? '0 : low_q;

  // negate by the chip as inverted bits plus a carry in
  assign flip_i = sample_i ^ {SAMPLE_BITS{chip}};
  assign flip_q = sample_q ^ {SAMPLE_BITS{chip}};
  assign term_i = {{EXTEND{flip_i[SAMPLE_BITS-1]}}, flip_i};
  assign term_q = {{EXTEND{flip_q[SAMPLE_BITS-1]}}, flip_q};

  // add the low bits
  assign low_sum_i = {1'b0, base_i} + {1'b0, term_i} + (LOW_BITS + 1)'(chip);
  assign low_sum_q = {1'b0, base_q} + {1'b0, term_q} + (LOW_BITS + 1)'(chip);

  // accumulate the low bits on every sample
  always_ff @(posedge clk_active) begin
    low_i <= low_sum_i[LOW_BITS-1:0];
    low_q <= low_sum_q[LOW_BITS-1:0];
  end

  // open the upper bits' gates only when they change
  // The upper bits move by the low carry less the term's sign, so they hold
  // whenever the two are equal, and the first sample restarts them.
  assign sign_i = flip_i[SAMPLE_BITS-1];
  assign sign_q = flip_q[SAMPLE_BITS-1];
  assign carry_i = low_sum_i[LOW_BITS];
  assign carry_q = low_sum_q[LOW_BITS];
  assign move_i = first | (carry_i ^ sign_i);
  assign move_q = first | (carry_q ^ sign_q);

  // Open the upper gates on scan_en, as the inferred gates are, so that their enables act in
  // capture cycles and faults in the enable logic can be detected.
  clock_gate u_gate_high_i (
    .clk       (clk_active),
    .enable    (move_i),
    .scan_mode (scan_en),
    .gclk      (clk_high_i)
  );

  clock_gate u_gate_high_q (
    .clk       (clk_active),
    .enable    (move_q),
    .scan_mode (scan_en),
    .gclk      (clk_high_q)
  );

  // defer each step of the upper bits to their next edge
  // The upper registers hold the sum's upper bits less one pending step, which rise_i and rise_q
  // keep (up when set, down when clear). Their next value then follows registers only, so their
  // inputs stay still between their own edges, whatever the carry and sign do. The next value is
  // right only in a cycle in which the gate opens, so the upper bits rely on the enable being exact.
  assign upper_i = rise_i ? high_i + 1'b1 : high_i - 1'b1;
  assign upper_q = rise_q ? high_q + 1'b1 : high_q - 1'b1;

  // restart at -1, 0 or +1 less the first pending step
  // The first step is up on a carry and down without one, so the restart value is -1 for a carry
  // with a negative term, +1 for neither, and 0 otherwise. It is forced to 0 outside the first
  // sample to keep the carry and sign away from the upper registers' inputs.
  assign fill_i = first & carry_i & sign_i;
  assign fill_q = first & carry_q & sign_q;
  assign restart_i = {{(HIGH_BITS - 1){fill_i}}, first & !(carry_i ^ sign_i)};
  assign restart_q = {{(HIGH_BITS - 1){fill_q}}, first & !(carry_q ^ sign_q)};

  always_ff @(posedge clk_high_i) begin
    high_i <= first ? restart_i : upper_i;
    rise_i <= carry_i;
  end

  always_ff @(posedge clk_high_q) begin
    high_q <= first ? restart_q : upper_q;
    rise_q <= carry_q;
  end

  // take the finished sum at the swap, then shift towards tap 0
  // The three low bits cannot reach the rounded dump word, so the idle slot
  // leaves them out.
  always_ff @(posedge clk_idle) begin
    if (first) begin
      idle_i <= {upper_i, low_i[LOW_BITS-1:3]};
      idle_q <= {upper_q, low_q[LOW_BITS-1:3]};
    end else begin
      idle_i <= shift_i;
      idle_q <= shift_q;
    end
  end

endmodule
