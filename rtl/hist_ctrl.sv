// Correlation history controller
module hist_ctrl
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  input  logic                  epoch_end,
  input  logic                  epoch_cal,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           epoch_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  rx_running,
  input  logic [2:0]            rx_occupancy,
  input  logic                  rx_fault,
  input  logic                  rx_moving,
  input  logic                  lb_running,
  input  logic [2:0]            lb_occupancy,
  input  logic                  lb_fault,
  input  logic                  lb_moving,
  input  logic [DELAY_BITS-1:0] rx_rep_phase,
  input  logic [DELAY_BITS-1:0] lb_rep_phase,

  input  logic                  dump_valid,
  input  logic [5:0]            dump_tap,
  input  logic [31:0]           dump_word,

  output logic                  done,
  output logic                  done_channel,
  output logic                  done_valid,
  output logic [3:0]            rx_newest_slot,
  output logic [3:0]            lb_newest_slot,
  output logic [15:0]           rx_newest_epoch,
  output logic [15:0]           lb_newest_epoch,
  output logic [DELAY_BITS-1:0] rx_newest_rep,
  output logic [DELAY_BITS-1:0] lb_newest_rep,
  output logic [63:0]           rx_slot_meta,
  output logic [63:0]           lb_slot_meta,

  input  logic                  disc_req,
  input  logic [1:0]            disc_sel,
  input  logic [9:0]            disc_addr,
  output logic                  disc_grant,
  output logic                  disc_rvalid,
  output logic [31:0]           disc_rdata,

  input  logic                  win_req,
  input  logic                  win_write,
  input  logic [1:0]            win_sel,
  input  logic [9:0]            win_addr,
  input  logic [31:0]           win_wdata,
  output logic                  win_done,
  output logic [31:0]           win_rdata
);

  // macro numbering
  localparam int MACROS = 6;
  localparam logic [2:0] MAC_RX0 = 3'd0;
  localparam logic [2:0] MAC_RX1 = 3'd1;
  localparam logic [2:0] MAC_LB0 = 3'd2;
  localparam logic [2:0] MAC_LB1 = 3'd3;
  localparam logic [2:0] MAC_TX_TABLE = 3'd4;
  localparam logic [2:0] MAC_RX_TABLE = 3'd5;

  // move flags
  logic                  rx_moved;
  logic                  lb_moved;
  logic                  rx_record;
  logic                  lb_record;

  // epoch record
  logic                  rec_armed;
  logic                  rec_channel;
  logic                  rec_valid;
  logic [2:0]            rec_occ;
  logic [15:0]           rec_epoch;
  logic [DELAY_BITS-1:0] rec_rep;
  logic [3:0]            rec_slot;
  logic                  dumping;

  // dump write
  logic       dump_write;
  logic       dump_last;
  logic [2:0] dump_mac;
  logic       rx_dump_busy;
  logic       lb_dump_busy;

  // window access
  logic [2:0]  win_mac;
  logic        win_blocked;
  logic        win_issue;
  logic [2:0]  win_stage;
  logic [2:0]  win_mac_q;

  // discriminator reads
  logic [2:0]  disc_mac;
  logic        disc_clash;
  logic [2:0]  disc_stage;
  logic [2:0]  disc_mac_q [3];

  // macro ports
  logic [MACROS-1:0] mem_req;
  logic [MACROS-1:0] mem_we;
  logic [8:0]        mem_addr [MACROS];
  logic [31:0]       mem_wdata [MACROS];
  logic [31:0]       mem_rdata [MACROS];

  // pick the read data of one macro
  function automatic logic [31:0] read_of(input logic [2:0] mac, input logic [31:0] rdata [MACROS]);
    logic [31:0] word;
    case (mac)
      MAC_RX0:      word = rdata[MAC_RX0];
      MAC_RX1:      word = rdata[MAC_RX1];
      MAC_LB0:      word = rdata[MAC_LB0];
      MAC_LB1:      word = rdata[MAC_LB1];
      MAC_TX_TABLE: word = rdata[MAC_TX_TABLE];
      default:      word = rdata[MAC_RX_TABLE];
    endcase
    return word;
  endfunction

  // map a selection and address to a macro
  function automatic logic [2:0] macro_of(input logic [1:0] sel, input logic upper);
    logic [2:0] mac;
    case (sel)
      MEM_RX_HIST:  mac = upper ? MAC_RX1 : MAC_RX0;
      MEM_LB_HIST:  mac = upper ? MAC_LB1 : MAC_LB0;
      MEM_TX_TABLE: mac = MAC_TX_TABLE;
      default:      mac = MAC_RX_TABLE;
    endcase
    return mac;
  endfunction

  // hold each channel's move flag until an epoch of that channel is recorded
  // A move in the recording cycle counts for the epoch and also stays set for
  // the next one, because the replica is still held when the epoch ends.
  assign rx_record = epoch_end & ~epoch_cal;
  assign lb_record = epoch_end & epoch_cal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_moved <= 1'b1;
      lb_moved <= 1'b1;
    end else begin
      rx_moved <= rx_moving | (rx_moved & ~rx_record);
      lb_moved <= lb_moving | (lb_moved & ~lb_record);
    end
  end

  // record the ending epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_channel <= 1'b0;
      rec_valid <= 1'b0;
      rec_occ <= '0;
      rec_epoch <= '0;
      rec_rep <= '0;
      rec_slot <= '0;
    end else if (epoch_end) begin
      rec_channel <= epoch_cal;
      rec_epoch <= epoch_count[15:0];
      if (epoch_cal) begin
        rec_valid <= lb_running & ~lb_fault & ~lb_moved & ~lb_moving;
        rec_occ <= lb_occupancy;
        rec_rep <= lb_rep_phase;
        rec_slot <= lb_newest_slot + 4'd1;
      end else begin
        rec_valid <= rx_running & ~rx_fault & ~rx_moved & ~rx_moving;
        rec_occ <= rx_occupancy;
        rec_rep <= rx_rep_phase;
        rec_slot <= rx_newest_slot + 4'd1;
      end
    end
  end

  // decode the dump
  assign dump_write = rec_armed & dump_valid;
  assign dump_last = dump_write & (dump_tap == 6'(NUM_TAPS - 1));
  assign dump_mac = {1'b0, rec_channel, rec_slot[3]};
  assign rx_dump_busy = rec_armed & ~rec_channel & (dump_valid | dumping);
  assign lb_dump_busy = rec_armed & rec_channel & (dump_valid | dumping);

  // arm at the epoch end, disarm after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_armed <= 1'b0;
      dumping <= 1'b0;
    end else begin
      if (epoch_end) begin
        rec_armed <= 1'b1;
      end else if (dump_last) begin
        rec_armed <= 1'b0;
      end
      dumping <= dump_write & ~dump_last;
    end
  end

  // commit the newest slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_newest_slot <= '0;
      rx_newest_epoch <= '0;
      rx_newest_rep <= '0;
      rx_slot_meta <= '0;
    end else if (dump_last & ~rec_channel) begin
      rx_newest_slot <= rec_slot;
      rx_newest_epoch <= rec_epoch;
      rx_newest_rep <= rec_rep;
      for (int slot = 0; slot < HIST_SLOTS; slot++) begin
        if (rec_slot == 4'(slot)) begin
          rx_slot_meta[4*slot +: 4] <= {rec_valid, rec_occ};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_newest_slot <= '0;
      lb_newest_epoch <= '0;
      lb_newest_rep <= '0;
      lb_slot_meta <= '0;
    end else if (dump_last & rec_channel) begin
      lb_newest_slot <= rec_slot;
      lb_newest_epoch <= rec_epoch;
      lb_newest_rep <= rec_rep;
      for (int slot = 0; slot < HIST_SLOTS; slot++) begin
        if (rec_slot == 4'(slot)) begin
          lb_slot_meta[4*slot +: 4] <= {rec_valid, rec_occ};
        end
      end
    end
  end

  // signal the finished dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= dump_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_channel <= 1'b0;
      done_valid <= 1'b0;
    end else if (dump_last) begin
      done_channel <= rec_channel;
      done_valid <= rec_valid;
    end
  end

  // issue a window access once its history is free
  assign win_mac = macro_of(win_sel, win_addr[9]);
  assign win_blocked = (win_sel == MEM_RX_HIST) ? rx_dump_busy : (win_sel == MEM_LB_HIST) ? lb_dump_busy : 1'b0;
  assign win_issue = win_req & ~(|win_stage) & ~win_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_stage <= '0;
    end else begin
      win_stage <= {win_stage[1:0], win_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (win_issue) begin
      win_mac_q <= win_mac;
    end
  end

  assign win_done = win_stage[2];
  assign win_rdata = read_of(win_mac_q, mem_rdata);

  // grant a discriminator read on a free macro
  assign disc_mac = macro_of(disc_sel, disc_addr[9]);
  assign disc_clash = (dump_write & (disc_mac == dump_mac)) | (win_issue & (disc_mac == win_mac));
  assign disc_grant = disc_req & ~disc_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disc_stage <= '0;
    end else begin
      disc_stage <= {disc_stage[1:0], disc_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (disc_grant) begin
      disc_mac_q[0] <= disc_mac;
    end
    if (disc_stage[0]) begin
      disc_mac_q[1] <= disc_mac_q[0];
    end
    if (disc_stage[1]) begin
      disc_mac_q[2] <= disc_mac_q[1];
    end
  end

  assign disc_rvalid = disc_stage[2];
  assign disc_rdata = read_of(disc_mac_q[2], mem_rdata);

  // steer each macro port, dump first, then window, then discriminator
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mem_req[m] = 1'b0;
      mem_we[m] = 1'b0;
      mem_addr[m] = disc_addr[8:0];
      mem_wdata[m] = win_wdata;
      if (dump_write && dump_mac == 3'(m)) begin
        mem_req[m] = 1'b1;
        mem_we[m] = 1'b1;
        mem_addr[m] = {rec_slot[2:0], dump_tap};
        mem_wdata[m] = dump_word;
      end else if (win_issue && win_mac == 3'(m)) begin
        mem_req[m] = 1'b1;
        mem_we[m] = win_write & win_sel[1];
        mem_addr[m] = win_addr[8:0];
      end else if (disc_grant && disc_mac == 3'(m)) begin
        mem_req[m] = 1'b1;
      end
    end
  end

  // partner history
  sram_512x32 u_hist_rx0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_RX0]),
    .we        (mem_we[MAC_RX0]),
    .addr      (mem_addr[MAC_RX0]),
    .wdata     (mem_wdata[MAC_RX0]),
    .rdata     (mem_rdata[MAC_RX0])
  );

  sram_512x32 u_hist_rx1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_RX1]),
    .we        (mem_we[MAC_RX1]),
    .addr      (mem_addr[MAC_RX1]),
    .wdata     (mem_wdata[MAC_RX1]),
    .rdata     (mem_rdata[MAC_RX1])
  );

  // loopback history
  sram_512x32 u_hist_lb0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_LB0]),
    .we        (mem_we[MAC_LB0]),
    .addr      (mem_addr[MAC_LB0]),
    .wdata     (mem_wdata[MAC_LB0]),
    .rdata     (mem_rdata[MAC_LB0])
  );

  sram_512x32 u_hist_lb1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_LB1]),
    .we        (mem_we[MAC_LB1]),
    .addr      (mem_addr[MAC_LB1]),
    .wdata     (mem_wdata[MAC_LB1]),
    .rdata     (mem_rdata[MAC_LB1])
  );

  // delay tables
  sram_256x32 u_tab_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_TX_TABLE]),
    .we        (mem_we[MAC_TX_TABLE]),
    .addr      (mem_addr[MAC_TX_TABLE][7:0]),
    .wdata     (mem_wdata[MAC_TX_TABLE]),
    .rdata     (mem_rdata[MAC_TX_TABLE])
  );

  sram_256x32 u_tab_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (mem_req[MAC_RX_TABLE]),
    .we        (mem_we[MAC_RX_TABLE]),
    .addr      (mem_addr[MAC_RX_TABLE][7:0]),
    .wdata     (mem_wdata[MAC_RX_TABLE]),
    .rdata     (mem_rdata[MAC_RX_TABLE])
  );

endmodule
