// Ranging clock enable with its strobe stretch held high, a bad input of the gate probe
module ranging_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic sync_rst_n,
  input  logic ranging_on,
  input  logic epoch_start,
  input  logic epoch_end,
  input  logic solution,
  input  logic reject,
  input  logic win_req,
  input  logic win_done,
  input  logic partner_wr,
  input  logic kf_load,
  input  logic slew_wr,
  output logic ranging_start,
  output logic ranging_end,
  output logic enable
);

  logic hold;
  logic window;
  logic strobe_q;

  // keep the clock from the first ranging cycle to the end of the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= ~epoch_end & (ranging_on | hold);
    end
  end

  // pass on only the epoch strobes that ranging or its processing stands behind
  // A strobe or window access can open the gate in an idle epoch, and the
  // units behind it must not start a swap or a record from such an edge.
  assign ranging_start = epoch_start & (ranging_on | window);
  assign ranging_end = epoch_end & (ranging_on | hold | window);

  // open from a ranging epoch's end until the filter's solution
  // Reset opens it too, so that the first epoch after reset starts with the
  // correlator's first swap, as every later epoch does, and is processed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b1;
    end else if (ranging_end) begin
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
      strobe_q <= 1'b1;
    end
  end

  assign enable = ~rst_n | ~sync_rst_n | ranging_on | hold | window | solution | reject
                | win_req | win_done | partner_wr | kf_load | slew_wr | strobe_q;

endmodule
