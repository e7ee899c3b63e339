// Outputs with one register left without reset
module twtt (
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [9:0]  rx_i,
  input  logic [9:0]  rx_q,
  input  logic        rx_ovr,
  input  logic        lb_fclk,
  input  logic        lb_rst_n,
  input  logic [9:0]  lb_i,
  input  logic [9:0]  lb_q,
  input  logic        lb_ovr,
  output logic        lb_adc_en,
  output logic        mod_epoch,
  output logic        mod_chip,
  input  logic        pps_in,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [1:0] chip_count;

  // count chips from reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      chip_count <= '0;
      mod_chip <= 1'b0;
      lb_adc_en <= 1'b0;
    end else begin
      chip_count <= chip_count + 2'd1;
      mod_chip <= chip_count == 2'd3;
    end
  end

  // Toggle the epoch strobe from a register that no reset reaches, so it stays unknown.
  always_ff @(posedge core_clk) begin
    mod_epoch <= ~mod_epoch;
  end

  // answer the bus from reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      irq <= 1'b0;
    end
  end

  assign hrdata = '0;
  assign scan_out = '0;

endmodule
