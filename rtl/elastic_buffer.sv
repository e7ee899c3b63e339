// Elastic buffer into core_clk
module elastic_buffer
  import twtt_pkg::*;
(
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic [WORD_BITS-1:0] wr_word,
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 scan_mode,
  input  logic                 enable,
  input  logic                 epoch_start,
  output logic [WORD_BITS-1:0] rd_word,
  output logic                 running,
  output logic [2:0]           occupancy,
  output logic                 fault
);

  localparam int DEPTH = 8;

  // write side
  logic                 wr_arst_n;
  logic                 wr_gated_clk;
  logic                 wr_alive;
  logic [3:0]           wr_bin;
  logic [3:0]           wr_bin_next;
  logic [3:0]           wr_gray;
  logic [WORD_BITS-1:0] entry [DEPTH];

  // read side
  logic [3:0] wr_gray_sync;
  logic       wr_alive_sync;
  logic [3:0] wr_bin_sync;
  logic [3:0] rd_bin;
  logic [3:0] visible;
  logic [3:0] advance;
  logic       idle;
  logic       start;
  logic       occupancy_due;
  logic       fault_held;
  logic       visible_bad;
  logic       occupancy_bad;

  // release the write side after the port reset and the enable
  // The enable comes from core_clk and resets the write side asynchronously,
  // so a disabled buffer holds both pointers at zero. Scan ignores it, since
  // it comes from a scan flop and would clear the chain while shifting.
  reset_sync u_wr_rst (
    .clk       (wr_clk),
    .rst_in_n  (wr_rst_n & (enable | scan_mode)),
    .scan_mode (scan_mode),
    .rst_out_n (wr_arst_n)
  );

  // gate the write side's clock while it is in reset
  // The gate's latch takes the release in the low phase after it, so the first
  // edge after the release still reaches the write side. The synchronizer above
  // stays on the free clock, because it needs edges to release the reset.
  clock_gate u_wr_gate (
    .clk       (wr_clk),
    .enable    (wr_arst_n),
    .scan_mode (scan_mode),
    .gclk      (wr_gated_clk)
  );

  // advance the write pointer at every edge out of reset
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_gated_clk or negedge wr_arst_n) begin
    if (!wr_arst_n) begin
      wr_alive <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_alive <= 1'b1;
      if (wr_alive) begin
        wr_bin <= wr_bin_next;
        wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  // write the captured word
  always_ff @(posedge wr_gated_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (wr_alive && wr_bin[2:0] == 3'(e)) begin
        entry[e] <= wr_word;
      end
    end
  end

  // bring the pointer and the reset state into rd_clk
  sync_2ff #(
    .WIDTH (5)
  ) u_wr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     ({wr_alive, wr_gray}),
    .q     ({wr_alive_sync, wr_gray_sync})
  );

  // convert the pointer to binary and count visible entries
  assign wr_bin_sync[3] = wr_gray_sync[3];
  assign wr_bin_sync[2] = wr_bin_sync[3] ^ wr_gray_sync[2];
  assign wr_bin_sync[1] = wr_bin_sync[2] ^ wr_gray_sync[1];
  assign wr_bin_sync[0] = wr_bin_sync[1] ^ wr_gray_sync[0];
  assign visible = wr_bin_sync - rd_bin;

  // start once three entries are visible
  assign idle = ~enable | ~wr_alive_sync;
  assign start = ~running & ~idle & (visible >= 4'd3);

  // re-centre in the epoch's first cycle, else step by one
  // A step of -1 reads the last two words again, so a slow write clock is
  // recentred by two entries as a fast one is.
  always_comb begin
    advance = 4'd1;
    if (epoch_start) begin
      if (visible < 4'd1) begin
        advance = 4'hf;
      end else if (visible > 4'd5) begin
        advance = 4'd3;
      end else begin
        advance = visible - 4'd2;
      end
    end
  end

  // read one entry a cycle while running
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      running <= 1'b0;
      rd_bin <= '0;
      rd_word <= '0;
    end else if (running | start) begin
      if (idle) begin
        running <= 1'b0;
        rd_bin <= '0;
        rd_word <= '0;
      end else begin
        running <= 1'b1;
        rd_bin <= rd_bin + advance;
        rd_word <= entry[rd_bin[2:0]];
      end
    end
  end

  // latch the occupancy in the cycle after the epoch start
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      occupancy_due <= 1'b0;
    end else begin
      occupancy_due <= epoch_start;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      occupancy <= '0;
    end else if (occupancy_due) begin
      occupancy <= (visible > 4'd7) ? 3'd7 : visible[2:0];
    end
  end

  // collect faults over the epoch
  assign visible_bad = (visible < 4'd1) | (visible > 4'd5);
  assign occupancy_bad = (visible < 4'd2) | (visible > 4'd4);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      fault_held <= 1'b0;
    end else if (epoch_start) begin
      fault_held <= ~running;
    end else if (occupancy_due) begin
      fault_held <= fault_held | occupancy_bad;
    end else begin
      fault_held <= fault_held | visible_bad;
    end
  end

  // include the current cycle so that the epoch's last cycle counts
  assign fault = fault_held | (visible_bad & ~epoch_start);

endmodule
