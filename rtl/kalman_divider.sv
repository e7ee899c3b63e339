// Filter gain and wrap divider
module kalman_divider
  import twtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        wrap,
  input  logic [42:0] dividend,
  input  logic [42:0] variance,
  output logic        busy,
  output logic [17:0] gain,
  output logic [20:0] innovation
);

  // one code period and half of it, in 1/256 sample
  localparam logic [42:0] PERIOD = 43'(EPOCH_CYCLES) << FRAC_BITS;
  localparam logic [20:0] HALF_PERIOD = 21'(PERIOD >> 1);

  logic        wrap_mode;
  logic        check;
  logic        negative;
  logic        saturated;
  logic [4:0]  count;
  logic [42:0] remainder;
  logic [18:0] pending;
  logic [18:0] quotient;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [42:0] magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [42:0] divisor;
  logic [43:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  logic        limit;
  logic [17:0] rounded;

  // take the magnitude of a column term
  assign magnitude = dividend[42] ? (~dividend + 43'd1) : dividend;

  // trial subtraction, with no shift in the range check
  assign divisor = wrap_mode ? PERIOD : variance;
  assign partial = check ? {1'b0, remainder} : {remainder, pending[18]};
  assign difference = {1'b0, partial} - {2'b00, divisor};
  assign fits = !difference[44];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (busy && (check ? fits : (count == 5'd1))) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wrap_mode <= wrap;
      negative <= !wrap && dividend[42];
      saturated <= 1'b0;
      quotient <= '0;
      if (wrap) begin
        check <= 1'b0;
        count <= 5'd15;
        remainder <= {23'd0, dividend[34:15]};
        pending <= {dividend[14:0], 4'd0};
      end else begin
        check <= 1'b1;
        count <= 5'd19;
        remainder <= {4'd0, magnitude[40:2]};
        pending <= {magnitude[1:0], 17'd0};
      end
    end else if (busy) begin
      if (check) begin
        check <= 1'b0;
        saturated <= fits;
      end else begin
        count <= count - 5'd1;
        remainder <= fits ? difference[42:0] : partial[42:0];
        pending <= {pending[17:0], 1'b0};
        quotient <= {quotient[17:0], fits};
      end
    end
  end

  // round the quotient to 16 fraction bits and clamp it
  assign limit = saturated || quotient[18] || (&quotient[17:0]);
  assign rounded = (quotient[18:1] ^ {18{negative}}) + {17'd0, quotient[0] ^ negative};
  assign gain = limit ? (negative ? 18'h2_0001 : 18'h1_FFFF) : rounded;

  // centre the remainder on zero
  assign innovation = remainder[20:0] - HALF_PERIOD;

endmodule
