// Sequential fraction divider
module disc_divider #(
  parameter int WIDTH = 38,
  parameter int QUOTIENT_BITS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         numerator,
  input  logic [WIDTH-1:0]         denominator,
  output logic                     done,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  localparam int COUNT_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [WIDTH-1:0]      remainder;
  logic [COUNT_BITS-1:0] steps_left;
  logic                  running;
  logic [WIDTH:0]        doubled;
  logic [WIDTH:0]        difference;
  logic                  fits;

  // shift and subtract one quotient bit
  // The denominator is not registered here, so the caller must hold it from
  // start until done.
  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {1'b0, denominator};
  assign fits = ~difference[WIDTH];

  // count the steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= running & (steps_left == COUNT_BITS'(1));
      if (start) begin
        running <= 1'b1;
        steps_left <= COUNT_BITS'(QUOTIENT_BITS);
      end else if (running) begin
        steps_left <= steps_left - 1'b1;
        if (steps_left == COUNT_BITS'(1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  // hold remainder, divisor and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      quotient <= '0;
    end else if (running) begin
      remainder <= fits ? difference[WIDTH-1:0] : doubled[WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
    end
  end

endmodule
