// Correlator tap group
module corr_group
  import twtt_pkg::*;
#(
  parameter int TAPS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] sample_i,
  input  logic [SAMPLE_BITS-1:0] sample_q,
  input  logic                   sample_first,
  input  logic                   sample_live,
  input  logic [TAPS-1:0]        sample_chips,
  input  logic                   dumping,
  input  logic [ACC_BITS-4:0]    shift_i,
  input  logic [ACC_BITS-4:0]    shift_q,
  output logic [ACC_BITS-4:0]    idle_i,
  output logic [ACC_BITS-4:0]    idle_q
);

  logic clk_group;
  logic clk_active;
  logic clk_idle;

  // Each group holds its own copy of the sample bus to split the fan-out
  // towards the taps, so these registers must never be merged.
  (* keep *) logic [SAMPLE_BITS-1:0] group_i;
  (* keep *) logic [SAMPLE_BITS-1:0] group_q;
  (* keep *) logic [TAPS-1:0]        group_chips;
  (* keep *) logic                   group_first;
  (* keep *) logic                   group_live;

  logic [ACC_BITS-4:0] chain_i [TAPS+1];
  logic [ACC_BITS-4:0] chain_q [TAPS+1];

  // gate the group register
  clock_gate u_gate_group (
    .clk       (clk),
    .enable    (sample_live | sample_first),
    .scan_mode (scan_mode),
    .gclk      (clk_group)
  );

  // register the sample, zero unless live
  always_ff @(posedge clk_group) begin
    group_i <= sample_live ? sample_i : '0;
    group_q <= sample_live ? sample_q : '0;
    group_chips <= sample_chips;
  end

  // register the flags on the free clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_first <= 1'b0;
      group_live <= 1'b0;
    end else begin
      group_first <= sample_first;
      group_live <= sample_live;
    end
  end

  // gate the active slots
  clock_gate u_gate_active (
    .clk       (clk),
    .enable    (group_live | group_first),
    .scan_mode (scan_mode),
    .gclk      (clk_active)
  );

  // gate the idle slots
  clock_gate u_gate_idle (
    .clk       (clk),
    .enable    (group_first | dumping),
    .scan_mode (scan_mode),
    .gclk      (clk_idle)
  );

  // chain the taps towards tap 0
  assign chain_i[TAPS] = shift_i;
  assign chain_q[TAPS] = shift_q;

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    corr_tap u_tap (
      .clk_active (clk_active),
      .clk_idle   (clk_idle),
      .scan_en    (scan_en),
      .sample_i   (group_i),
      .sample_q   (group_q),
      .chip       (group_chips[k]),
      .first      (group_first),
      .shift_i    (chain_i[k+1]),
      .shift_q    (chain_q[k+1]),
      .idle_i     (chain_i[k]),
      .idle_q     (chain_q[k])
    );
  end

  assign idle_i = chain_i[0];
  assign idle_q = chain_q[0];

endmodule
