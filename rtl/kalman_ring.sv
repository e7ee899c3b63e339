// Partner prediction ring
module kalman_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic        rotate,
  input  logic [31:0] write_tag,
  input  logic [31:0] write_prediction,
  output logic        tail_valid,
  output logic [31:0] tail_tag,
  output logic [31:0] tail_prediction
);

  localparam int ENTRIES = 32;

  // Entry 0 is the newest and the last entry the oldest. A write shifts every entry one place
  // older and drops the oldest; a rotation moves the oldest to the front instead, so 32 rotations
  // present every entry at the tail once, oldest first, and leave the order as it was.
  logic [ENTRIES-1:0] valid;
  logic [31:0]        tags [ENTRIES];
  logic [31:0]        predictions [ENTRIES];
  logic               shift;

  assign shift = write || rotate;

  // shift the valid bits, or clear them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else if (shift) begin
      valid <= {valid[ENTRIES-2:0], write || valid[ENTRIES-1]};
    end
  end

  // fill the front entry
  always_ff @(posedge clk) begin
    if (shift) begin
      tags[0] <= write ? write_tag : tags[ENTRIES-1];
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
