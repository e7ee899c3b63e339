// Ranging clock enable
module ranging_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst_n,
  input  logic ranging_on,
  input  logic epoch_end,
  input  logic solution,
  input  logic reject,
  input  logic win_req,
  input  logic win_done,
  input  logic partner_wr,
  input  logic kf_load,
  input  logic slew_wr,
  output logic enable
);

  logic hold;
  logic window;
  logic strobe_q;

  // keep the clock to the end of the epoch in which ranging stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (ranging_on) begin
      hold <= 1'b1;
    end else if (epoch_end) begin
      hold <= 1'b0;
    end
  end

  // open from the epoch end until the filter's solution
  // Reset opens it too, so that the first epoch after reset starts with the
  // correlator's first swap, as every later epoch does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b1;
    end else if (epoch_end) begin
      window <= 1'b1;
    end else if (solution) begin
      window <= 1'b0;
    end
  end

  // stretch the register strobes that a unit takes a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= partner_wr | kf_load | slew_wr;
    end
  end

  assign enable = ~rst_n | ~sync_rst_n | ranging_on | hold | window | epoch_end | solution | reject
                | win_req | win_done | partner_wr | kf_load | slew_wr | strobe_q;

endmodule
