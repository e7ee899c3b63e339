// ADC port capture
module adc_capture
  import twtt_pkg::*;
(
  input  logic                 fclk,
  input  logic [ADC_BITS-1:0]  i,
  input  logic [ADC_BITS-1:0]  q,
  input  logic                 ovr,
  output logic [WORD_BITS-1:0] word
);

  // Every lane, the over-range lane included, keeps a flop of its own beside
  // the pin, so that the port's lanes can be matched.
  (* keep *) logic [WORD_BITS-1:0] lanes;

  // capture every lane straight from its pin
  always_ff @(posedge fclk) begin
    lanes <= {ovr, q, i};
  end

  assign word = lanes;

endmodule
