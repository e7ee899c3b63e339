// History memory wrapper
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        csb_q;
  logic        web_q;
  logic        read_q;
  logic        read_qq;
  logic        selected_q;
  logic [8:0]  addr_q;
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
      selected_q <= 1'b1;
    end else begin
      csb_q <= ~req;
      web_q <= ~(req & we);
      read_q <= req & ~we;
      read_qq <= read_q;
      selected_q <= ~csb_q;
    end
  end

  // register address and data without reset
  always_ff @(posedge clk) begin
    if (req) begin
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end

  // clock the macro on selected edges and on the edge after each
  // The macro's control drives the word line from the inverted clock and the latched select, so
  // the edge after a selected one must reach the macro to latch csb0 high again. selected_q resets
  // to 1, so that edges in reset and the first edge after it deselect as well. Both terms come
  // from registers on clk and settle a whole cycle before the gate's latch closes.
  assign macro_enable = ~csb_q | selected_q;

  clock_gate u_macro_gate (
    .clk       (clk),
    .enable    (macro_enable),
    .scan_mode (scan_mode),
    .gclk      (macro_clk)
  );

  // use port 0 only and tie port 1 off
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (macro_clk),
    .csb0   (csb_q),
    .web0   (web_q),
    .wmask0 (4'hF),
    .addr0  (addr_q),
    .din0   (wdata_q),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // register read data beside the macro, three cycles after the request
  always_ff @(posedge clk) begin
    if (read_qq) begin
      rdata <= dout;
    end
  end

`ifndef SYNTHESIS
  // check the gate's output against the selects
  // Each rising edge of clk is judged at the falling edge after it. The selects are read before the
  // edge, as the macro latches them, and the edge is allowed without a select only after a selected
  // or reset edge. Nothing here reads macro_enable or selected_q. scan_mode is taken before the edge
  // as well, because the gate latches it while clk is low, and the bench can drop it while clk is high.
  logic check_selected;
  logic check_deselect;
  logic check_before = 1'b1;
  logic check_scan = 1'b1;
  bit   check_rose = 1'b0;

  always @(posedge macro_clk) begin
    check_rose = 1'b1;
  end

  always @(posedge clk) begin
    check_selected <= ~csb_q;
    check_deselect <= check_before;
    check_before <= ~csb_q | ~rst_n;
    check_scan <= scan_mode;
  end

  always @(negedge clk) begin
    if (!scan_mode && !check_scan) begin
      assert (!(check_selected === 1'b1 && !check_rose))
      else $error("%m: chip select on a clock edge that the gate removed");
      assert (!(check_rose && check_selected === 1'b0 && check_deselect === 1'b0))
      else $error("%m: macro clock edge with no port selected and no select to clear");
    end
    check_rose = 1'b0;
  end
`endif

endmodule
