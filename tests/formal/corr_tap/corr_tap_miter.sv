// Correlator tap miter
module corr_tap_miter
  import twtt_pkg::*;
(
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic                   next_active,
  input  logic                   next_idle,
  input  logic [SAMPLE_BITS-1:0] next_sample_i,
  input  logic [SAMPLE_BITS-1:0] next_sample_q,
  input  logic                   next_chip,
  input  logic                   next_first,
  input  logic [ACC_BITS-4:0]    next_shift_i,
  input  logic [ACC_BITS-4:0]    next_shift_q
);

  // step the core clock on every solver step
  (* gclk *) logic solver_clock;
  logic clk = 1'b0;

  always_ff @(posedge solver_clock) begin
    clk <= !clk;
  end

  // register every input on the core clock, as the group registers do
  logic                   active_enable;
  logic                   idle_enable;
  logic [SAMPLE_BITS-1:0] sample_i;
  logic [SAMPLE_BITS-1:0] sample_q;
  logic                   chip;
  logic                   first;
  logic [ACC_BITS-4:0]    shift_i;
  logic [ACC_BITS-4:0]    shift_q;

  always_ff @(posedge clk) begin
    active_enable <= next_active;
    idle_enable <= next_idle;
    sample_i <= next_sample_i;
    sample_q <= next_sample_q;
    chip <= next_chip;
    first <= next_first;
    shift_i <= next_shift_i;
    shift_q <= next_shift_q;
  end

  // gate both slots with free enables
  // The group opens the active gate for a live sample or a first flag, and
  // the idle gate for a first flag or the dump. Free enables cover both.
  logic clk_active;
  logic clk_idle;

  clock_gate u_gate_active (
    .clk       (clk),
    .enable    (active_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_active)
  );

  clock_gate u_gate_idle (
    .clk       (clk),
    .enable    (idle_enable),
    .scan_mode (scan_mode),
    .gclk      (clk_idle)
  );

  // released and new taps on the same inputs
  logic [ACC_BITS-4:0] released_idle_i;
  logic [ACC_BITS-4:0] released_idle_q;
  logic [ACC_BITS-4:0] new_idle_i;
  logic [ACC_BITS-4:0] new_idle_q;

  corr_tap_released u_released (
    .clk_active (clk_active),
    .clk_idle   (clk_idle),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .chip       (chip),
    .first      (first),
    .shift_i    (shift_i),
    .shift_q    (shift_q),
    .idle_i     (released_idle_i),
    .idle_q     (released_idle_q)
  );

  corr_tap u_new (
    .clk_active (clk_active),
    .clk_idle   (clk_idle),
    .scan_en    (scan_en),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .chip       (chip),
    .first      (first),
    .shift_i    (shift_i),
    .shift_q    (shift_q),
    .idle_i     (new_idle_i),
    .idle_q     (new_idle_q)
  );

  // start both taps in one state
  logic start = 1'b1;

  always_ff @(posedge solver_clock) begin
    start <= 1'b0;
  end

  logic [ACC_BITS-1:0] new_sum_i;
  logic [ACC_BITS-1:0] new_sum_q;

  assign new_sum_i = {u_new.upper_i, u_new.low_i};
  assign new_sum_q = {u_new.upper_q, u_new.low_q};

  always_comb begin
    assume (!scan_mode);
    assume (!scan_en);
    if (start) begin
      assume (u_released.active_i == new_sum_i);
      assume (u_released.active_q == new_sum_q);
      assume (released_idle_i == new_idle_i);
      assume (released_idle_q == new_idle_q);
    end

    // the running sums, and with them the word that the swap takes
    assert (u_released.active_i == new_sum_i);
    assert (u_released.active_q == new_sum_q);

    // the idle slots, which the dump shifts out
    assert (released_idle_i == new_idle_i);
    assert (released_idle_q == new_idle_q);
  end

  // reach swaps of sums built since a first sample, one below -256 and one above 255
  logic restarted = 1'b0;

  always_ff @(posedge clk_active) begin
    if (first) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    cover (restarted && first && active_enable && !clk && u_released.active_i[ACC_BITS-1:8] == 12'hffe);
    cover (restarted && first && active_enable && !clk && u_released.active_q[ACC_BITS-1:8] == 12'h001);
  end

endmodule
