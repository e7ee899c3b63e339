// Ranging and calibration engine
module twtt
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 32
) (
  // receive ADC
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [9:0]  rx_i,
  input  logic [9:0]  rx_q,
  input  logic        rx_ovr,

  // loopback ADC
  input  logic        lb_fclk,
  input  logic        lb_rst_n,
  input  logic [9:0]  lb_i,
  input  logic [9:0]  lb_q,
  input  logic        lb_ovr,
  output logic        lb_adc_en,

  // modulator and time reference
  output logic        mod_epoch,
  output logic        mod_chip,
  input  logic        pps_in,

  // AHB-Lite slave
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

  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // core resets
  logic core_arst_n;
  logic core_srst_n;
  logic core_gate_rst_n;
  logic lb_adc_request;

  // captured words
  logic [WORD_BITS-1:0] rx_cap_word;
  logic [WORD_BITS-1:0] lb_cap_word;

  // elastic buffer outputs
  logic                 rx_buf_enable;
  logic                 lb_buf_enable;
  logic [WORD_BITS-1:0] rx_rd_word;
  logic [WORD_BITS-1:0] lb_rd_word;
  logic                 rx_running;
  logic                 lb_running;
  logic [2:0]           rx_occupancy;
  logic [2:0]           lb_occupancy;
  logic                 rx_fault;
  logic                 lb_fault;

  // epoch timing
  logic        epoch_start;
  logic        epoch_end;
  logic        epoch_cal;
  logic [12:0] epoch_cycle;
  logic [31:0] epoch_count;
  logic        pps_event;
  logic [31:0] pps_epoch;
  logic [12:0] pps_cycle;

  // configuration
  logic        cfg_rx_en;
  logic        cfg_cal_en;
  logic [3:0]  cfg_block_len_m1;
  logic [3:0]  cfg_requant_shift;
  logic [15:0] cfg_cal_period;
  logic [15:0] cfg_lb_lead;
  logic [15:0] cfg_temp;
  logic [31:0] cfg_rx_carr_freq;
  logic [31:0] cfg_rx_carr_phase;
  logic [31:0] cfg_rx_code_rate;
  logic [10:0] cfg_rx_code_sel;
  logic [12:0] cfg_rx_slew;
  logic        cfg_rx_slew_wr;
  logic [31:0] cfg_lb_carr_freq;
  logic [31:0] cfg_lb_carr_phase;
  logic [31:0] cfg_lb_code_rate;
  logic [10:0] cfg_lb_code_sel;
  logic [12:0] cfg_lb_slew;
  logic        cfg_lb_slew_wr;

  // front end to correlator
  logic [SAMPLE_BITS-1:0] sample_i;
  logic [SAMPLE_BITS-1:0] sample_q;
  logic                   sample_first;
  logic                   sample_live;
  logic [NUM_TAPS-1:0]    sample_chips;
  logic [DELAY_BITS-1:0]  rx_rep_phase;
  logic [DELAY_BITS-1:0]  lb_rep_phase;
  logic                   rx_moving;
  logic                   lb_moving;

  // correlator dump
  logic        dump_valid;
  logic [5:0]  dump_tap;
  logic [31:0] dump_word;

  // history controller to discriminator
  logic        hist_done;
  logic        hist_done_channel;
  logic        hist_done_valid;
  logic [3:0]  rx_newest_slot;
  logic [3:0]  lb_newest_slot;
  logic [15:0] rx_newest_epoch;
  logic [15:0] lb_newest_epoch;
  logic [DELAY_BITS-1:0] rx_newest_rep;
  logic [DELAY_BITS-1:0] lb_newest_rep;
  logic [63:0] rx_slot_meta;
  logic [63:0] lb_slot_meta;
  logic        disc_mem_req;
  logic [1:0]  disc_mem_sel;
  logic [9:0]  disc_mem_addr;
  logic        disc_mem_grant;
  logic        disc_mem_rvalid;
  logic [31:0] disc_mem_rdata;

  // register file to memory window
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_sel;
  logic [9:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_done;
  logic [31:0] win_rdata;

  // discriminator results
  logic                  disc_busy;
  logic                  meas_valid;
  logic                  meas_none;
  logic                  meas_channel;
  logic [31:0]           meas_value;
  logic [DELAY_BITS-1:0] meas_raw;
  logic [31:0]           meas_peak;
  logic [31:0]           meas_power;
  logic [31:0]           meas_epoch;
  logic [4:0]            rx_valid_run;
  logic [4:0]            lb_valid_run;

  // filter
  logic        kf_en;
  logic        kf_load;
  logic [31:0] kf_init_offset;
  logic [31:0] kf_init_range;
  logic [31:0] kf_init_hw;
  logic [31:0] kf_q_offset;
  logic [31:0] kf_q_range;
  logic [31:0] kf_q_hw;
  logic [31:0] kf_r_rx;
  logic [31:0] kf_r_lb;
  logic [31:0] kf_r_partner;
  logic [31:0] kf_p0;
  logic        partner_wr;
  logic [31:0] partner_meas;
  logic [31:0] partner_epoch;
  logic        kf_busy;
  logic        kf_solution;
  logic        kf_reject;
  logic [31:0] kf_x_offset;
  logic [31:0] kf_x_range;
  logic [31:0] kf_x_hw;
  logic [31:0] kf_p_oo;
  logic [31:0] kf_p_rr;
  logic [31:0] kf_p_hh;
  logic [31:0] kf_p_or;
  logic [31:0] kf_p_oh;
  logic [31:0] kf_p_rh;
  logic [31:0] kf_epoch;
  logic [15:0] kf_rejects;

  // bridge core side
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;
  logic        core_irq;

  // bridge hclk side
  logic        ahb_req;
  logic        ahb_write;
  logic [15:0] ahb_addr;
  logic [31:0] ahb_wdata;
  logic        ahb_ack;
  logic        ahb_error;
  logic [31:0] ahb_rdata;
  logic        ahb_core_ready;

  // ranging clock
  logic ranging_on;
  logic ranging_start;
  logic ranging_end;
  logic ranging_en;
  logic ranging_clk;

  // scan outputs until chains are stitched
  assign scan_out = '0;

  // synchronize core reset
  // The clocked reset and the gate reset are asserted on the second or third clock edge after
  // core_rst_n falls, by how assert1 settles, or on the second edge after core_clk starts when no
  // edge saw the reset. The gate reset is released with the asynchronous reset and the clocked reset
  // one edge later.
  core_reset u_core_rst (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .arst_n     (core_arst_n),
    .srst_n     (core_srst_n),
    .gate_rst_n (core_gate_rst_n)
  );

  // gate the ranging units' clock while ranging is idle
  // The front end, history controller, discriminator, filter and the buffers'
  // read sides stop in idle epochs. The correlator keeps the free clock,
  // because its own group gates already stop it.
  assign ranging_on = cfg_rx_en | cfg_cal_en | lb_adc_request;

  ranging_clock u_ranging_clock (
    .clk           (core_clk),
    .rst_n         (core_gate_rst_n),
    .sync_rst_n    (core_srst_n),
    .ranging_on    (ranging_on),
    .epoch_start   (epoch_start),
    .epoch_end     (epoch_end),
    .solution      (kf_solution),
    .reject        (kf_reject),
    .win_req       (win_req),
    .win_done      (win_done),
    .partner_wr    (partner_wr),
    .kf_load       (kf_load),
    .slew_wr       (cfg_rx_slew_wr | cfg_lb_slew_wr),
    .ranging_start (ranging_start),
    .ranging_end   (ranging_end),
    .enable        (ranging_en)
  );

  clock_gate u_ranging_gate (
    .clk       (core_clk),
    .enable    (ranging_en),
    .scan_mode (scan_mode),
    .gclk      (ranging_clk)
  );

  // capture the receive port
  adc_capture u_rx_cap (
    .fclk (rx_fclk),
    .i    (rx_i),
    .q    (rx_q),
    .ovr  (rx_ovr),
    .word (rx_cap_word)
  );

  // capture the loopback port
  adc_capture u_lb_cap (
    .fclk (lb_fclk),
    .i    (lb_i),
    .q    (lb_q),
    .ovr  (lb_ovr),
    .word (lb_cap_word)
  );

  // cross the receive samples
  elastic_buffer u_rx_buf (
    .wr_clk      (rx_fclk),
    .wr_rst_n    (rx_rst_n),
    .wr_word     (rx_cap_word),
    .rd_clk      (ranging_clk),
    .rd_rst_n    (core_arst_n),
    .scan_mode   (scan_mode),
    .enable      (rx_buf_enable),
    .epoch_start (ranging_start),
    .rd_word     (rx_rd_word),
    .running     (rx_running),
    .occupancy   (rx_occupancy),
    .fault       (rx_fault)
  );

  // cross the loopback samples
  elastic_buffer u_lb_buf (
    .wr_clk      (lb_fclk),
    .wr_rst_n    (lb_rst_n),
    .wr_word     (lb_cap_word),
    .rd_clk      (ranging_clk),
    .rd_rst_n    (core_arst_n),
    .scan_mode   (scan_mode),
    .enable      (lb_buf_enable),
    .epoch_start (ranging_start),
    .rd_word     (lb_rd_word),
    .running     (lb_running),
    .occupancy   (lb_occupancy),
    .fault       (lb_fault)
  );

  // time epochs, strobes and calibration requests
  epoch_timer u_epoch (
    .clk            (core_clk),
    .rst_n          (core_arst_n),
    .gate_rst_n     (core_gate_rst_n),
    .sync_rst_n     (core_srst_n),
    .scan_mode      (scan_mode),
    .cfg_rx_en      (cfg_rx_en),
    .cfg_cal_en     (cfg_cal_en),
    .cfg_cal_period (cfg_cal_period),
    .cfg_lb_lead    (cfg_lb_lead),
    .pps_in         (pps_in),
    .epoch_start    (epoch_start),
    .epoch_end      (epoch_end),
    .epoch_cal      (epoch_cal),
    .epoch_cycle    (epoch_cycle),
    .epoch_count    (epoch_count),
    .rx_buf_enable  (rx_buf_enable),
    .lb_buf_enable  (lb_buf_enable),
    .lb_adc_request (lb_adc_request),
    .lb_adc_en      (lb_adc_en),
    .mod_epoch      (mod_epoch),
    .mod_chip       (mod_chip),
    .pps_event      (pps_event),
    .pps_epoch      (pps_epoch),
    .pps_cycle      (pps_cycle)
  );

  // wipe off carrier and generate replicas
  front_end #(
    .NUM_TAPS (NUM_TAPS)
  ) u_front (
    .clk               (ranging_clk),
    .rst_n             (core_arst_n),
    .scan_mode         (scan_mode),
    .epoch_start       (ranging_start),
    .epoch_cal         (epoch_cal),
    .cfg_ranging       (ranging_on),
    .rx_word           (rx_rd_word),
    .rx_running        (rx_running),
    .lb_word           (lb_rd_word),
    .lb_running        (lb_running),
    .cfg_requant_shift (cfg_requant_shift),
    .cfg_rx_carr_freq  (cfg_rx_carr_freq),
    .cfg_rx_carr_phase (cfg_rx_carr_phase),
    .cfg_rx_code_rate  (cfg_rx_code_rate),
    .cfg_rx_code_sel   (cfg_rx_code_sel),
    .cfg_rx_slew       (cfg_rx_slew),
    .cfg_rx_slew_wr    (cfg_rx_slew_wr),
    .cfg_lb_carr_freq  (cfg_lb_carr_freq),
    .cfg_lb_carr_phase (cfg_lb_carr_phase),
    .cfg_lb_code_rate  (cfg_lb_code_rate),
    .cfg_lb_code_sel   (cfg_lb_code_sel),
    .cfg_lb_slew       (cfg_lb_slew),
    .cfg_lb_slew_wr    (cfg_lb_slew_wr),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_first      (sample_first),
    .sample_live       (sample_live),
    .sample_chips      (sample_chips),
    .rx_rep_phase      (rx_rep_phase),
    .lb_rep_phase      (lb_rep_phase),
    .rx_moving         (rx_moving),
    .lb_moving         (lb_moving)
  );

  // correlate every tap
  corr_bank #(
    .NUM_TAPS (NUM_TAPS)
  ) u_corr (
    .clk          (core_clk),
    .rst_n        (core_srst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_first (sample_first),
    .sample_live  (sample_live),
    .sample_chips (sample_chips),
    .dump_valid   (dump_valid),
    .dump_tap     (dump_tap),
    .dump_word    (dump_word)
  );

  // keep histories and tables
  hist_ctrl #(
    .NUM_TAPS (NUM_TAPS)
  ) u_hist (
    .clk              (ranging_clk),
    .rst_n            (core_srst_n),
    .scan_mode        (scan_mode),
    .epoch_end        (ranging_end),
    .epoch_cal        (epoch_cal),
    .epoch_count      (epoch_count),
    .rx_running       (rx_running),
    .rx_occupancy     (rx_occupancy),
    .rx_fault         (rx_fault),
    .rx_moving        (rx_moving),
    .lb_running       (lb_running),
    .lb_occupancy     (lb_occupancy),
    .lb_fault         (lb_fault),
    .lb_moving        (lb_moving),
    .rx_rep_phase     (rx_rep_phase),
    .lb_rep_phase     (lb_rep_phase),
    .dump_valid       (dump_valid),
    .dump_tap         (dump_tap),
    .dump_word        (dump_word),
    .done             (hist_done),
    .done_channel     (hist_done_channel),
    .done_valid       (hist_done_valid),
    .rx_newest_slot   (rx_newest_slot),
    .lb_newest_slot   (lb_newest_slot),
    .rx_newest_epoch  (rx_newest_epoch),
    .lb_newest_epoch  (lb_newest_epoch),
    .rx_newest_rep    (rx_newest_rep),
    .lb_newest_rep    (lb_newest_rep),
    .rx_slot_meta     (rx_slot_meta),
    .lb_slot_meta     (lb_slot_meta),
    .disc_req         (disc_mem_req),
    .disc_sel         (disc_mem_sel),
    .disc_addr        (disc_mem_addr),
    .disc_grant       (disc_mem_grant),
    .disc_rvalid      (disc_mem_rvalid),
    .disc_rdata       (disc_mem_rdata),
    .win_req          (win_req),
    .win_write        (win_write),
    .win_sel          (win_sel),
    .win_addr         (win_addr),
    .win_wdata        (win_wdata),
    .win_done         (win_done),
    .win_rdata        (win_rdata)
  );

  // find, interpolate and correct the peak
  discriminator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_disc (
    .clk              (ranging_clk),
    .rst_n            (core_srst_n),
    .scan_mode        (scan_mode),
    .cfg_block_len_m1 (cfg_block_len_m1),
    .cfg_temp         (cfg_temp),
    .hist_done        (hist_done),
    .hist_done_channel(hist_done_channel),
    .hist_done_valid  (hist_done_valid),
    .rx_newest_slot   (rx_newest_slot),
    .lb_newest_slot   (lb_newest_slot),
    .rx_newest_epoch  (rx_newest_epoch),
    .lb_newest_epoch  (lb_newest_epoch),
    .rx_slot_meta     (rx_slot_meta),
    .lb_slot_meta     (lb_slot_meta),
    .rx_newest_rep    (rx_newest_rep),
    .lb_newest_rep    (lb_newest_rep),
    .mem_req          (disc_mem_req),
    .mem_sel          (disc_mem_sel),
    .mem_addr         (disc_mem_addr),
    .mem_grant        (disc_mem_grant),
    .mem_rvalid       (disc_mem_rvalid),
    .mem_rdata        (disc_mem_rdata),
    .busy             (disc_busy),
    .rx_valid_run     (rx_valid_run),
    .lb_valid_run     (lb_valid_run),
    .meas_valid       (meas_valid),
    .meas_none        (meas_none),
    .meas_channel     (meas_channel),
    .meas_value       (meas_value),
    .meas_raw         (meas_raw),
    .meas_peak        (meas_peak),
    .meas_power       (meas_power),
    .meas_epoch       (meas_epoch)
  );

  // filter offset, range and hardware delay
  kalman u_kalman (
    .clk            (ranging_clk),
    .rst_n          (core_arst_n),
    .sync_rst_n     (core_srst_n),
    .scan_mode      (scan_mode),
    .epoch_count    (epoch_count),
    .kf_en          (kf_en),
    .kf_load        (kf_load),
    .init_offset    (kf_init_offset),
    .init_range     (kf_init_range),
    .init_hw        (kf_init_hw),
    .q_offset       (kf_q_offset),
    .q_range        (kf_q_range),
    .q_hw           (kf_q_hw),
    .r_rx           (kf_r_rx),
    .r_lb           (kf_r_lb),
    .r_partner      (kf_r_partner),
    .p0             (kf_p0),
    .meas_valid     (meas_valid),
    .meas_none      (meas_none),
    .meas_channel   (meas_channel),
    .meas_value     (meas_value),
    .meas_epoch     (meas_epoch),
    .partner_wr     (partner_wr),
    .partner_meas   (partner_meas),
    .partner_epoch  (partner_epoch),
    .busy           (kf_busy),
    .solution       (kf_solution),
    .reject         (kf_reject),
    .x_offset       (kf_x_offset),
    .x_range        (kf_x_range),
    .x_hw           (kf_x_hw),
    .p_oo           (kf_p_oo),
    .p_rr           (kf_p_rr),
    .p_hh           (kf_p_hh),
    .p_or           (kf_p_or),
    .p_oh           (kf_p_oh),
    .p_rh           (kf_p_rh),
    .solution_epoch (kf_epoch),
    .rejects        (kf_rejects)
  );

  // hold control, status and results
  regfile u_regs (
    .clk               (core_clk),
    .rst_n             (core_srst_n),
    .scan_mode         (scan_mode),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_done          (bus_done),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .win_req           (win_req),
    .win_write         (win_write),
    .win_sel           (win_sel),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_done          (win_done),
    .win_rdata         (win_rdata),
    .cfg_rx_en         (cfg_rx_en),
    .cfg_cal_en        (cfg_cal_en),
    .cfg_block_len_m1  (cfg_block_len_m1),
    .cfg_requant_shift (cfg_requant_shift),
    .cfg_cal_period    (cfg_cal_period),
    .cfg_lb_lead       (cfg_lb_lead),
    .cfg_temp          (cfg_temp),
    .cfg_rx_carr_freq  (cfg_rx_carr_freq),
    .cfg_rx_carr_phase (cfg_rx_carr_phase),
    .cfg_rx_code_rate  (cfg_rx_code_rate),
    .cfg_rx_code_sel   (cfg_rx_code_sel),
    .cfg_rx_slew       (cfg_rx_slew),
    .cfg_rx_slew_wr    (cfg_rx_slew_wr),
    .cfg_lb_carr_freq  (cfg_lb_carr_freq),
    .cfg_lb_carr_phase (cfg_lb_carr_phase),
    .cfg_lb_code_rate  (cfg_lb_code_rate),
    .cfg_lb_code_sel   (cfg_lb_code_sel),
    .cfg_lb_slew       (cfg_lb_slew),
    .cfg_lb_slew_wr    (cfg_lb_slew_wr),
    .kf_en             (kf_en),
    .kf_load           (kf_load),
    .kf_init_offset    (kf_init_offset),
    .kf_init_range     (kf_init_range),
    .kf_init_hw        (kf_init_hw),
    .kf_q_offset       (kf_q_offset),
    .kf_q_range        (kf_q_range),
    .kf_q_hw           (kf_q_hw),
    .kf_r_rx           (kf_r_rx),
    .kf_r_lb           (kf_r_lb),
    .kf_r_partner      (kf_r_partner),
    .kf_p0             (kf_p0),
    .partner_wr        (partner_wr),
    .partner_meas      (partner_meas),
    .partner_epoch     (partner_epoch),
    .rx_running        (rx_running),
    .lb_running        (lb_running),
    .disc_busy         (disc_busy),
    .kf_busy           (kf_busy),
    .epoch_cal         (epoch_cal),
    .epoch_end         (epoch_end),
    .epoch_count       (epoch_count),
    .pps_event         (pps_event),
    .pps_epoch         (pps_epoch),
    .pps_cycle         (pps_cycle),
    .hist_done         (hist_done),
    .hist_done_channel (hist_done_channel),
    .hist_done_valid   (hist_done_valid),
    .rx_newest_slot    (rx_newest_slot),
    .lb_newest_slot    (lb_newest_slot),
    .rx_newest_epoch   (rx_newest_epoch),
    .lb_newest_epoch   (lb_newest_epoch),
    .rx_valid_run      (rx_valid_run),
    .lb_valid_run      (lb_valid_run),
    .rx_slot_meta      (rx_slot_meta),
    .lb_slot_meta      (lb_slot_meta),
    .rx_newest_rep     (rx_newest_rep),
    .lb_newest_rep     (lb_newest_rep),
    .meas_valid        (meas_valid),
    .meas_channel      (meas_channel),
    .meas_value        (meas_value),
    .meas_raw          (meas_raw),
    .meas_peak         (meas_peak),
    .meas_power        (meas_power),
    .meas_epoch        (meas_epoch),
    .kf_solution       (kf_solution),
    .kf_reject         (kf_reject),
    .kf_x_offset       (kf_x_offset),
    .kf_x_range        (kf_x_range),
    .kf_x_hw           (kf_x_hw),
    .kf_p_oo           (kf_p_oo),
    .kf_p_rr           (kf_p_rr),
    .kf_p_hh           (kf_p_hh),
    .kf_p_or           (kf_p_or),
    .kf_p_oh           (kf_p_oh),
    .kf_p_rh           (kf_p_rh),
    .kf_epoch          (kf_epoch),
    .kf_rejects        (kf_rejects),
    .irq               (core_irq)
  );

  // cross register requests between hclk and core_clk
  ahb_bridge u_bridge (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .core_clk    (core_clk),
    .core_rst_n  (core_srst_n),
    .core_arst_n (core_arst_n),
    .scan_mode   (scan_mode),
    .h_req       (ahb_req),
    .h_write     (ahb_write),
    .h_addr      (ahb_addr),
    .h_wdata     (ahb_wdata),
    .h_ack       (ahb_ack),
    .h_error     (ahb_error),
    .h_rdata     (ahb_rdata),
    .h_core_ready(ahb_core_ready),
    .c_req       (bus_req),
    .c_write     (bus_write),
    .c_addr      (bus_addr),
    .c_wdata     (bus_wdata),
    .c_done      (bus_done),
    .c_error     (bus_error),
    .c_rdata     (bus_rdata),
    .c_irq       (core_irq),
    .h_irq       (irq)
  );

  // answer the AHB-Lite bus
  ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .req          (ahb_req),
    .req_write    (ahb_write),
    .req_addr     (ahb_addr),
    .req_wdata    (ahb_wdata),
    .ack          (ahb_ack),
    .ack_error    (ahb_error),
    .ack_rdata    (ahb_rdata),
    .core_ready   (ahb_core_ready)
  );

endmodule
