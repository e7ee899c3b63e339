// Filter multiply-accumulate unit
module kalman_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [43:0] multiplicand,
  input  logic [17:0] multiplier,
  input  logic        subtract,
  input  logic        saturate,
  input  logic        wide,
  input  logic        loading,
  input  logic [3:0]  dest,
  output logic        busy,
  output logic [3:0]  addend_dest,
  input  logic [41:0] addend,
  output logic        result_valid,
  output logic [3:0]  result_dest,
  output logic [41:0] result
);

  // half an LSB of the result, and that less six LSBs for a loaded variance, at the top term's scale
  localparam logic [49:0] HALF = 50'd8;
  localparam logic [49:0] HALF_LESS_LOADING = 50'd8 - 50'd96;

  logic        operand_valid;
  logic [43:0] operand_a;
  logic [17:0] operand_b;
  logic        operand_subtract;
  logic        operand_saturate;
  logic        operand_wide;
  logic        operand_loading;
  logic [3:0]  operand_dest;

  logic        partial_valid;
  logic [49:0] partial_low;
  logic [49:0] partial_mid;
  logic [49:0] partial_high;
  logic        partial_subtract;
  logic        partial_saturate;
  logic        partial_wide;
  logic [3:0]  partial_dest;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [61:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [45:0] rounded;
  logic        rounded_subtract;
  logic        rounded_saturate;
  logic        rounded_wide;
  logic [41:0] rounded_addend;

  logic [46:0] total;
  logic        overflow;
  logic [41:0] limited;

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
      operand_wide <= wide;
      operand_loading <= loading;
      operand_dest <= dest;
    end
  end

  // form three 44 x 6 partial products, the rounding constant added to the top one
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_low <= 50'($signed(operand_a) * $signed({1'b0, operand_b[5:0]}));
      partial_mid <= 50'($signed(operand_a) * $signed({1'b0, operand_b[11:6]}));
      partial_high <= 50'($signed(operand_a) * $signed(operand_b[17:12])) + (operand_loading ? HALF_LESS_LOADING : HALF);
      partial_subtract <= operand_subtract;
      partial_saturate <= operand_saturate;
      partial_wide <= operand_wide;
      partial_dest <= operand_dest;
    end
  end

  assign busy = operand_valid || partial_valid || result_valid;

  // sum the partial products and drop 16 fraction bits
  assign product = {{12{partial_low[49]}}, partial_low} + {{6{partial_mid[49]}}, partial_mid, 6'd0} + {partial_high, 12'd0};
  assign addend_dest = partial_dest;

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      rounded <= product[61:16];
      rounded_subtract <= partial_subtract;
      rounded_saturate <= partial_saturate;
      rounded_wide <= partial_wide;
      rounded_addend <= addend;
      result_dest <= partial_dest;
    end
  end

  // accumulate, and saturate to 32 bits, or to 40 bits for a covariance term, where asked
  assign total = {{5{rounded_addend[41]}}, rounded_addend} + ({rounded[45], rounded} ^ {47{rounded_subtract}}) + {46'd0, rounded_subtract};

  always_comb begin
    if (rounded_wide) begin
      overflow = (total[46:39] != 8'h00) && (total[46:39] != 8'hFF);
      limited = total[46] ? {3'h7, 39'd0} : {3'h0, {39{1'b1}}};
    end else begin
      overflow = (total[46:31] != 16'h0000) && (total[46:31] != 16'hFFFF);
      limited = total[46] ? {11'h7FF, 31'd0} : {11'h000, {31{1'b1}}};
    end
  end

  assign result = (rounded_saturate && overflow) ? limited : total[41:0];

endmodule
