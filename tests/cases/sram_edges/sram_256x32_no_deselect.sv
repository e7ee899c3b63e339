// Delay table memory wrapper, no deselecting edge
module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        csb_q;
  logic        web_q;
  logic        read_q;
  logic        read_qq;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] dout;
  logic        macro_enable;
  logic        macro_clk;

  // register chip select and write enable, reset on clock edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csb_q <= 1'b1;
      web_q <= 1'b1;
      read_q <= 1'b0;
      read_qq <= 1'b0;
    end else begin
      csb_q <= ~req;
      web_q <= ~(req & we);
      read_q <= req & ~we;
      read_qq <= read_q;
    end
  end

  // register address and data without reset
  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // pass only the selected edges
  assign macro_enable = ~csb_q;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_mode (scan_mode),
    .gclk      (macro_clk)
  );

  // use port 0 only and tie port 1 off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (macro_clk),
    .csb0   (csb_q),
    .web0   (web_q),
    .wmask0 (4'hF),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // register read data beside the macro, three cycles after the request
  always_ff @(posedge clk) begin
    if (read_qq) begin
      rdata <= dout;
    end
  end

endmodule
