// Partner prediction ring
module kalman_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic [15:0] write_tag,
  input  logic [31:0] write_prediction,
  input  logic [3:0]  read_index,
  output logic [3:0]  newest,
  output logic [3:0]  oldest,
  output logic        read_valid,
  output logic [15:0] read_tag,
  output logic [31:0] read_prediction
);

  logic [15:0] valid;
  logic [3:0]  pointer;
  logic [15:0] tags [16];
  logic [31:0] predictions [16];

  // advance the write pointer, or clear every entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      pointer <= '0;
    end else if (clear) begin
      valid <= '0;
      pointer <= '0;
    end else if (write) begin
      valid[pointer] <= 1'b1;
      pointer <= pointer + 4'd1;
    end
  end

  // store the entry at the pointer
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && (pointer == 4'(entry))) begin
        tags[entry] <= write_tag;
        predictions[entry] <= write_prediction;
      end
    end
  end

  assign newest = pointer - 4'd1;
  assign oldest = pointer;
  assign read_valid = valid[read_index];
  assign read_tag = tags[read_index];
  assign read_prediction = predictions[read_index];

endmodule
