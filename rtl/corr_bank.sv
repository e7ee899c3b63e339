// Correlator bank
module corr_bank
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SAMPLE_BITS-1:0] sample_i,
  input  logic [SAMPLE_BITS-1:0] sample_q,
  input  logic                   sample_first,
  input  logic                   sample_live,
  input  logic [NUM_TAPS-1:0]    sample_chips,
  output logic                   dump_valid,
  output logic [5:0]             dump_tap,
  output logic [31:0]            dump_word
);

  localparam int GROUPS = 4;
  localparam int GROUP_TAPS = NUM_TAPS / GROUPS;
  localparam logic [5:0] LAST_TAP = 6'(NUM_TAPS - 1);

  logic                 swap;
  logic                 dumping;
  logic [5:0]           dump_count;
  logic                 dump_armed;
  logic [ACC_BITS-4:0]  link_i [GROUPS+1];
  logic [ACC_BITS-4:0]  link_q [GROUPS+1];
  logic [HIST_BITS-1:0] round_i;
  logic [HIST_BITS-1:0] round_q;

  // shift zeros in behind the last tap
  assign link_i[GROUPS] = '0;
  assign link_q[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    corr_group #(
      .TAPS (GROUP_TAPS)
    ) u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .sample_i     (sample_i),
      .sample_q     (sample_q),
      .sample_first (sample_first),
      .sample_live  (sample_live),
      .sample_chips (sample_chips[g*GROUP_TAPS +: GROUP_TAPS]),
      .dumping      (dumping),
      .shift_i      (link_i[g+1]),
      .shift_q      (link_q[g+1]),
      .idle_i       (link_i[g]),
      .idle_q       (link_q[g])
    );
  end

  // count the dump after each swap
  // The dump after the first swap since reset carries no epoch, so its
  // words are shifted out without dump_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap <= 1'b0;
      dumping <= 1'b0;
      dump_count <= '0;
      dump_armed <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      swap <= sample_first;
      if (swap) begin
        dumping <= 1'b1;
        dump_count <= '0;
      end else if (dumping) begin
        dump_count <= dump_count + 6'd1;
        if (dump_count == LAST_TAP) begin
          dumping <= 1'b0;
          dump_armed <= 1'b1;
        end
      end
      dump_valid <= dumping & dump_armed;
    end
  end

  // round tap 0 to 16 bits, (a + 8) >> 4 on the slot's upper 17 bits
  assign round_i = HIST_BITS'((link_i[0] + 17'd1) >> 1);
  assign round_q = HIST_BITS'((link_q[0] + 17'd1) >> 1);

  // register the dump word
  always_ff @(posedge clk) begin
    if (dumping) begin
      dump_tap <= dump_count;
      dump_word <= {round_i, round_q};
    end
  end

endmodule
