// Filter multiply-accumulate unit
module kalman_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [35:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic        subtract,
  input  logic        saturate,
  input  logic        loading,
  input  logic [3:0]  dest,
  output logic        busy,
  output logic [3:0]  addend_dest,
  input  logic [33:0] addend,
  output logic        result_valid,
  output logic [3:0]  result_dest,
  output logic [33:0] result
);

  // half an LSB of the result, and that less six LSBs for a loaded variance, at the top term's scale
  localparam logic [41:0] HALF = 42'd8;
  localparam logic [41:0] HALF_LESS_LOADING = 42'd8 - 42'd96;

  logic        operand_valid;
  logic [35:0] operand_a;
  logic [17:0] operand_b;
  logic        operand_subtract;
  logic        operand_saturate;
  logic        operand_loading;
  logic [3:0]  operand_dest;

  logic        partial_valid;
  logic [41:0] partial_low;
  logic [41:0] partial_mid;
  logic [41:0] partial_high;
  logic        partial_subtract;
  logic        partial_saturate;
  logic [3:0]  partial_dest;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [53:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [37:0] rounded;
  logic        rounded_subtract;
  logic        rounded_saturate;
  logic [33:0] rounded_addend;

  logic [38:0] total;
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
      operand_saturate <= saturate;
      operand_loading <= loading;
      operand_dest <= dest;
    end
  end

  // form three 36 x 6 partial products, the rounding constant added to the top one
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= 42'($signed(operand_a) * $signed({1'b0, operand_b[5:0]}));
      partial_mid <= 42'($signed(operand_a) * $signed({1'b0, operand_b[11:6]}));
      partial_high <= 42'($signed(operand_a) * $signed(operand_b[17:12])) + (operand_loading ? HALF_LESS_LOADING : HALF);
      partial_subtract <= operand_subtract;
      partial_saturate <= operand_saturate;
      partial_dest <= operand_dest;
    end
  end

  assign busy = operand_valid || partial_valid || result_valid;

  // sum the partial products and drop 16 fraction bits
  assign product = {{12{partial_low[41]}}, partial_low} + {{6{partial_mid[41]}}, partial_mid, 6'd0} + {partial_high, 12'd0};
  assign addend_dest = partial_dest;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      rounded <= product[53:16];
      rounded_subtract <= partial_subtract;
      rounded_saturate <= partial_saturate;
      rounded_addend <= addend;
      result_dest <= partial_dest;
    end
  end

  // accumulate, and saturate to 32 bits where asked
  assign total = {{5{rounded_addend[33]}}, rounded_addend} + ({rounded[37], rounded} ^ {39{rounded_subtract}}) + {38'd0, rounded_subtract};
  assign overflow = rounded_saturate && (total[38:31] != 8'h00) && (total[38:31] != 8'hFF);
  assign result = overflow ? (total[38] ? 34'h3_8000_0000 : 34'h0_7FFF_FFFF) : total[33:0];

endmodule
