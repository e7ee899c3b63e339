// Filter multiply-accumulate unit
module kalman_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [31:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic        subtract,
  input  logic [3:0]  dest,
  output logic        busy,
  output logic [3:0]  addend_dest,
  input  logic [31:0] addend,
  output logic        result_valid,
  output logic [3:0]  result_dest,
  output logic [31:0] result
);

  logic        operand_valid;
  logic [31:0] operand_a;
  logic [17:0] operand_b;
  logic        operand_subtract;
  logic [3:0]  operand_dest;

  logic        partial_valid;
  logic [37:0] partial_low;
  logic [37:0] partial_mid;
  logic [37:0] partial_high;
  logic        partial_subtract;
  logic [3:0]  partial_dest;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] rounded;
  logic        rounded_subtract;
  logic [31:0] rounded_addend;

  logic [34:0] total;
  logic        overflow;

  // register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (issue || busy) begin
      operand_valid <= issue;
      partial_valid <= operand_valid;
      result_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_a <= multiplicand;
      operand_b <= multiplier;
      operand_subtract <= subtract;
      operand_dest <= dest;
    end
  end

  // form three 32 x 6 partial products, the rounding half added to the top one
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= 38'($signed(operand_a) * $signed({1'b0, operand_b[5:0]}));
      partial_mid <= 38'($signed(operand_a) * $signed({1'b0, operand_b[11:6]}));
      partial_high <= 38'($signed(operand_a) * $signed(operand_b[17:12])) + 38'd8;
      partial_subtract <= operand_subtract;
      partial_dest <= operand_dest;
    end
  end

  assign busy = operand_valid || partial_valid || result_valid;

  // sum the partial products and drop 16 fraction bits
  assign product = {{12{partial_low[37]}}, partial_low} + {{6{partial_mid[37]}}, partial_mid, 6'd0} + {partial_high, 12'd0};
  assign addend_dest = partial_dest;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      rounded <= product[49:16];
      rounded_subtract <= partial_subtract;
      rounded_addend <= addend;
      result_dest <= partial_dest;
    end
  end

  // accumulate and saturate
  assign total = {{3{rounded_addend[31]}}, rounded_addend} + ({rounded[33], rounded} ^ {35{rounded_subtract}}) + {34'd0, rounded_subtract};
  assign overflow = (total[34:31] != 4'b0000) && (total[34:31] != 4'b1111);
  assign result = overflow ? (total[34] ? 32'h8000_0000 : 32'h7FFF_FFFF) : total[31:0];

endmodule
