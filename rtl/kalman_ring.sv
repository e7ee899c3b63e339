// Partner prediction ring
module kalman_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic        rotate,
  input  logic [11:0] run_tag,
  input  logic [20:0] write_prediction,
  output logic        tail_valid,
  output logic [11:0] tail_tag,
  output logic [20:0] tail_prediction
);

  localparam int ENTRIES = 32;

  // Entry 0 is the newest and the last entry the oldest. A write shifts every entry one place
  // older and drops the oldest; a rotation moves the oldest to the front instead, so 32 rotations
  // present every entry at the tail once, oldest first, and leave the order as it was.
  logic [ENTRIES-1:0] valid;
  logic [11:0]        tags [ENTRIES];
  logic [20:0]        predictions [ENTRIES];
  logic               shift;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        tail_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               tail_live;

  assign shift = write || rotate;

  // Drop the tail entry as it rotates once it is 2,048 epochs old or more. Every valid entry was
  // younger than 2,048 epochs at the previous run, and the filter clears the ring after a gap of
  // 2,048 epochs or more, so the age modulo 4,096 is the true age.
  assign tail_age = run_tag - tags[ENTRIES-1];
  assign tail_live = valid[ENTRIES-1] && !tail_age[11];

  // shift the valid bits, or clear them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (shift) begin
      valid <= {valid[ENTRIES-2:0], write || tail_live};
    end
  end

  // fill the front entry
  always_ff @(posedge clk) begin
    if (shift) begin
      tags[0] <= write ? run_tag : tags[ENTRIES-1];
      predictions[0] <= write ? write_prediction : predictions[ENTRIES-1];
    end
  end

  // shift the rest
  for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (shift) begin
        tags[entry] <= tags[entry-1];
        predictions[entry] <= predictions[entry-1];
      end
    end
  end

  assign tail_valid = valid[ENTRIES-1];
  assign tail_tag = tags[ENTRIES-1];
  assign tail_prediction = predictions[ENTRIES-1];

endmodule
