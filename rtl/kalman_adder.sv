// Filter four-term adder
module kalman_adder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [43:0] operand_a,
  input  logic [43:0] operand_b,
  input  logic [43:0] operand_c,
  input  logic [43:0] operand_d,
  input  logic [2:0]  negate,
  input  logic        saturate,
  input  logic        wide,
  input  logic [3:0]  dest,
  output logic        busy,
  output logic        result_valid,
  output logic [3:0]  result_dest,
  output logic [43:0] result
);

  logic [43:0] term_a;
  logic [43:0] term_b;
  logic [43:0] term_c;
  logic [43:0] first_sum;
  logic [43:0] first_carry;
  logic [43:0] second_sum;
  logic [43:0] second_carry;

  logic        partial_valid;
  logic [43:0] partial_sum;
  logic [43:0] partial_carry;
  logic        partial_carry_in;
  logic        partial_saturate;
  logic        partial_wide;
  logic [3:0]  partial_dest;

  logic [43:0] total;
  logic        overflow;
  logic [43:0] limited;

  // complement the negated terms
  assign term_a = operand_a ^ {44{negate[0]}};
  assign term_b = operand_b ^ {44{negate[1]}};
  assign term_c = operand_c ^ {44{negate[2]}};

  // compress four terms to two, the increments in the free carry bits
  assign first_sum = term_a ^ term_b ^ term_c;
  assign first_carry = {((term_a[42:0] & term_b[42:0]) | (term_a[42:0] & term_c[42:0]) | (term_b[42:0] & term_c[42:0])), negate[0]};
  assign second_sum = first_sum ^ first_carry ^ operand_d;
  assign second_carry = {((first_sum[42:0] & first_carry[42:0]) | (first_sum[42:0] & operand_d[42:0]) | (first_carry[42:0] & operand_d[42:0])), negate[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else if (issue || partial_valid) begin
      partial_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      partial_sum <= second_sum;
      partial_carry <= second_carry;
      partial_carry_in <= negate[2];
      partial_saturate <= saturate;
      partial_wide <= wide;
      partial_dest <= dest;
    end
  end

  assign busy = partial_valid || result_valid;

  // add and clamp to 32 bits, or to 40 bits for a covariance term, where asked
  assign total = partial_sum + partial_carry + {43'd0, partial_carry_in};

  always_comb begin
    if (partial_wide) begin
      overflow = (total[43:39] != 5'b00000) && (total[43:39] != 5'b11111);
      limited = total[43] ? {5'h1F, 39'd0} : {5'h00, {39{1'b1}}};
    end else begin
      overflow = (total[43:31] != 13'h0000) && (total[43:31] != 13'h1FFF);
      limited = total[43] ? {13'h1FFF, 31'd0} : {13'h0000, {31{1'b1}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (partial_valid || result_valid) begin
      result_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      result <= (partial_saturate && overflow) ? limited : total;
      result_dest <= partial_dest;
    end
  end

endmodule
