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

  // capture every lane straight from its pin
  always_ff @(posedge fclk) begin
    word <= {ovr, q, i};
  end

endmodule
