// Control, status and result registers
module regfile
  import twtt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,

  // bus from the bridge
  input  logic                  bus_req,
  input  logic                  bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           bus_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           bus_wdata,
  output logic                  bus_done,
  output logic                  bus_error,
  output logic [31:0]           bus_rdata,

  // memory window
  output logic                  win_req,
  output logic                  win_write,
  output logic [1:0]            win_sel,
  output logic [9:0]            win_addr,
  output logic [31:0]           win_wdata,
  input  logic                  win_done,
  input  logic [31:0]           win_rdata,

  // configuration
  output logic                  cfg_rx_en,
  output logic                  cfg_cal_en,
  output logic [3:0]            cfg_block_len_m1,
  output logic [3:0]            cfg_requant_shift,
  output logic [15:0]           cfg_cal_period,
  output logic [15:0]           cfg_lb_lead,
  output logic [15:0]           cfg_temp,
  output logic [31:0]           cfg_rx_carr_freq,
  output logic [31:0]           cfg_rx_carr_phase,
  output logic [31:0]           cfg_rx_code_rate,
  output logic [10:0]           cfg_rx_code_sel,
  output logic [12:0]           cfg_rx_slew,
  output logic                  cfg_rx_slew_wr,
  output logic [31:0]           cfg_lb_carr_freq,
  output logic [31:0]           cfg_lb_carr_phase,
  output logic [31:0]           cfg_lb_code_rate,
  output logic [10:0]           cfg_lb_code_sel,
  output logic [12:0]           cfg_lb_slew,
  output logic                  cfg_lb_slew_wr,

  // filter settings
  output logic                  kf_en,
  output logic                  kf_load,
  output logic [31:0]           kf_init_offset,
  output logic [31:0]           kf_init_range,
  output logic [31:0]           kf_init_hw,
  output logic [31:0]           kf_q_offset,
  output logic [31:0]           kf_q_range,
  output logic [31:0]           kf_q_hw,
  output logic [31:0]           kf_r_rx,
  output logic [31:0]           kf_r_lb,
  output logic [31:0]           kf_r_partner,
  output logic [31:0]           kf_p0,
  output logic                  partner_wr,
  output logic [31:0]           partner_meas,
  output logic [31:0]           partner_epoch,

  // status
  input  logic                  rx_running,
  input  logic                  lb_running,
  input  logic                  disc_busy,
  input  logic                  kf_busy,
  input  logic                  epoch_cal,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  epoch_end,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           epoch_count,
  input  logic                  pps_event,
  input  logic [31:0]           pps_epoch,
  input  logic [12:0]           pps_cycle,

  // histories
  input  logic                  hist_done,
  input  logic                  hist_done_channel,
  input  logic                  hist_done_valid,
  input  logic [3:0]            rx_newest_slot,
  input  logic [3:0]            lb_newest_slot,
  input  logic [15:0]           rx_newest_epoch,
  input  logic [15:0]           lb_newest_epoch,
  input  logic [4:0]            rx_valid_run,
  input  logic [4:0]            lb_valid_run,
  input  logic [63:0]           rx_slot_meta,
  input  logic [63:0]           lb_slot_meta,
  input  logic [DELAY_BITS-1:0] rx_newest_rep,
  input  logic [DELAY_BITS-1:0] lb_newest_rep,

  // measurements
  input  logic                  meas_valid,
  input  logic                  meas_channel,
  input  logic [31:0]           meas_value,
  input  logic [DELAY_BITS-1:0] meas_raw,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           meas_peak,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           meas_power,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           meas_epoch,
  /* verilator lint_on UNUSEDSIGNAL */

  // filter results
  input  logic                  kf_solution,
  input  logic                  kf_reject,
  input  logic [31:0]           kf_x_offset,
  input  logic [31:0]           kf_x_range,
  input  logic [31:0]           kf_x_hw,
  input  logic [31:0]           kf_p_oo,
  input  logic [31:0]           kf_p_rr,
  input  logic [31:0]           kf_p_hh,
  input  logic [31:0]           kf_p_or,
  input  logic [31:0]           kf_p_oh,
  input  logic [31:0]           kf_p_rh,
  input  logic [31:0]           kf_epoch,
  input  logic [15:0]           kf_rejects,

  output logic                  irq
);

  // slew values that start a slew
  localparam logic [12:0] SLEW_MAX = 13'(EPOCH_CYCLES - 1);

  // IRQ_STATUS bits
  localparam int IRQ_SOLUTION = 0;
  localparam int IRQ_RX_MEAS = 1;
  localparam int IRQ_LB_MEAS = 2;
  localparam int IRQ_PARTNER_REJECT = 3;
  localparam int IRQ_EPOCH_INVALID = 4;
  localparam int IRQ_PPS = 5;

  // measurement results of one channel
  typedef struct packed {
    logic [DELAY_BITS-1:0] raw;
    logic [31:0]           value;
    logic                  edge_flag;
    logic [8:0]            delta;
    logic [5:0]            kmax;
    logic [31:0]           power;
    logic [15:0]           epoch;
  } result_t;

  logic [15:0] addr;
  logic        write;
  logic        rx_slot_hit;
  logic        lb_slot_hit;
  logic        hist_hit;
  logic        table_hit;
  logic        window_go;
  logic        mapped;
  logic [31:0] read_word;
  logic        reg_done;

  logic        rx_slew_start;
  logic        lb_slew_start;
  logic        load_armed;
  logic        load_pending;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_event;
  logic [5:0]  irq_clear;
  result_t     rx_result;
  result_t     lb_result;
  result_t     meas_result;

  logic        filter_hit;
  logic        irq_next;
  logic        setting_enable;
  logic        filter_enable;
  logic        status_enable;
  logic        setting_clk;
  logic        filter_clk;
  logic        status_clk;

  // decode the word address
  assign addr = {bus_addr[15:2], 2'b00};
  assign write = bus_req & bus_write;
  assign rx_slot_hit = addr[15:6] == REG_RX_SLOT[15:6];
  assign lb_slot_hit = addr[15:6] == REG_LB_SLOT[15:6];
  assign hist_hit = (addr[15:12] == WIN_RX_HIST[15:12]) | (addr[15:12] == WIN_LB_HIST[15:12]);
  assign table_hit = addr[15:11] == WIN_TX_TABLE[15:11];

  // refuse history writes, since the histories are read only
  assign window_go = table_hit | (hist_hit & ~bus_write);

  // select the memory and its word
  always_comb begin
    case (addr[15:12])
      WIN_RX_HIST[15:12]: win_sel = MEM_RX_HIST;
      WIN_LB_HIST[15:12]: win_sel = MEM_LB_HIST;
      default: win_sel = addr[10] ? MEM_RX_TABLE : MEM_TX_TABLE;
    endcase
  end

  assign win_addr = table_hit ? {2'b00, addr[9:2]} : addr[11:2];
  assign win_write = bus_write;
  assign win_wdata = bus_wdata;

  // gate the register clocks
  // Each group is clocked only in the cycles in which one of its registers can
  // change, which is on a bus access or a core event. Synthesis is told to infer
  // no gates below these, because a second gate level would not fit the core_clk
  // insertion.
  assign filter_hit = addr[9] | (addr[7:6] == 2'b11);
  assign irq_next = |(irq_status & irq_enable);
  assign setting_enable = ~rst_n | (write & ~filter_hit);
  assign filter_enable = ~rst_n | (write & filter_hit);
  assign status_enable = ~rst_n | bus_req | reg_done | win_req
                       | cfg_rx_slew_wr | cfg_lb_slew_wr | partner_wr | kf_load
                       | (load_pending & ~load_armed)
                       | kf_solution | kf_reject | meas_valid | hist_done | pps_event
                       | (irq != irq_next);

  clock_gate u_setting_gate (
    .clk       (clk),
    .enable    (setting_enable),
    .scan_mode (scan_mode),
    .gclk      (setting_clk)
  );

  clock_gate u_filter_gate (
    .clk       (clk),
    .enable    (filter_enable),
    .scan_mode (scan_mode),
    .gclk      (filter_clk)
  );

  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (status_enable),
    .scan_mode (scan_mode),
    .gclk      (status_clk)
  );

  // sequence register and window accesses
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      win_req <= 1'b0;
    end else begin
      reg_done <= bus_req & ~window_go;
      if (bus_req && window_go) begin
        win_req <= 1'b1;
      end else if (win_done) begin
        win_req <= 1'b0;
      end
    end
  end

  // answer in the cycle after a register access, or with the window
  assign bus_done = reg_done | (win_req & win_done);
  assign bus_error = ~mapped | (hist_hit & bus_write);
  assign bus_rdata = read_word;

  // read the addressed word
  always_comb begin
    read_word = '0;
    mapped = 1'b1;
    case (addr)
      REG_ID: read_word = ID_VALUE;
      REG_CTRL: read_word = {20'd0, cfg_requant_shift, cfg_block_len_m1, 2'b00, cfg_cal_en, cfg_rx_en};
      REG_STATUS: read_word = {27'd0, epoch_cal, kf_busy, disc_busy, lb_running, rx_running};
      REG_IRQ_STATUS: read_word = {26'd0, irq_status};
      REG_IRQ_ENABLE: read_word = {26'd0, irq_enable};
      REG_CAL_PERIOD: read_word = {16'd0, cfg_cal_period};
      REG_LB_LEAD: read_word = {16'd0, cfg_lb_lead};
      REG_EPOCH_COUNT: read_word = epoch_count;
      REG_PPS_EPOCH: read_word = pps_epoch;
      REG_PPS_CYCLE: read_word = {19'd0, pps_cycle};
      REG_TEMP: read_word = {16'd0, cfg_temp};
      REG_RX_CARR_FREQ: read_word = cfg_rx_carr_freq;
      REG_RX_CODE_RATE: read_word = cfg_rx_code_rate;
      REG_RX_CODE_SEL: read_word = {21'd0, cfg_rx_code_sel};
      REG_RX_CODE_SLEW: read_word = {19'd0, cfg_rx_slew};
      REG_LB_CARR_FREQ: read_word = cfg_lb_carr_freq;
      REG_LB_CODE_RATE: read_word = cfg_lb_code_rate;
      REG_LB_CODE_SEL: read_word = {21'd0, cfg_lb_code_sel};
      REG_LB_CODE_SLEW: read_word = {19'd0, cfg_lb_slew};
      REG_RX_CARR_PHASE: read_word = cfg_rx_carr_phase;
      REG_LB_CARR_PHASE: read_word = cfg_lb_carr_phase;
      REG_RX_RAW: read_word = {11'd0, rx_result.raw};
      REG_RX_MEAS: read_word = rx_result.value;
      REG_RX_PEAK: read_word = {7'd0, rx_result.edge_flag, 7'd0, rx_result.delta, 2'd0, rx_result.kmax};
      REG_RX_POWER: read_word = rx_result.power;
      REG_LB_RAW: read_word = {11'd0, lb_result.raw};
      REG_LB_MEAS: read_word = lb_result.value;
      REG_LB_PEAK: read_word = {7'd0, lb_result.edge_flag, 7'd0, lb_result.delta, 2'd0, lb_result.kmax};
      REG_LB_POWER: read_word = lb_result.power;
      REG_RX_REP: read_word = {11'd0, rx_newest_rep};
      REG_LB_REP: read_word = {11'd0, lb_newest_rep};
      REG_RX_MEAS_EPOCH: read_word = {16'd0, rx_result.epoch};
      REG_LB_MEAS_EPOCH: read_word = {16'd0, lb_result.epoch};
      REG_RX_NEWEST: read_word = {rx_newest_epoch, 7'd0, rx_valid_run, rx_newest_slot};
      REG_LB_NEWEST: read_word = {lb_newest_epoch, 7'd0, lb_valid_run, lb_newest_slot};
      REG_PARTNER_MEAS: read_word = partner_meas;
      REG_PARTNER_EPOCH: read_word = partner_epoch;
      REG_KF_CTRL: read_word = {30'd0, load_pending, kf_en};
      REG_KF_Q_OFFSET: read_word = kf_q_offset;
      REG_KF_Q_RANGE: read_word = kf_q_range;
      REG_KF_Q_HW: read_word = kf_q_hw;
      REG_KF_R_RX: read_word = kf_r_rx;
      REG_KF_R_LB: read_word = kf_r_lb;
      REG_KF_R_PARTNER: read_word = kf_r_partner;
      REG_KF_P0: read_word = kf_p0;
      REG_KF_X_OFFSET: read_word = kf_x_offset;
      REG_KF_X_RANGE: read_word = kf_x_range;
      REG_KF_X_HW: read_word = kf_x_hw;
      REG_KF_P_OO: read_word = kf_p_oo;
      REG_KF_P_RR: read_word = kf_p_rr;
      REG_KF_P_HH: read_word = kf_p_hh;
      REG_KF_P_OR: read_word = kf_p_or;
      REG_KF_P_OH: read_word = kf_p_oh;
      REG_KF_P_RH: read_word = kf_p_rh;
      REG_KF_EPOCH: read_word = kf_epoch;
      REG_KF_REJECTS: read_word = {16'd0, kf_rejects};
      default: begin
        if (rx_slot_hit) begin
          read_word = {28'd0, 4'(rx_slot_meta >> {addr[5:2], 2'b00})};
        end else if (lb_slot_hit) begin
          read_word = {28'd0, 4'(lb_slot_meta >> {addr[5:2], 2'b00})};
        end else if (hist_hit || table_hit) begin
          read_word = win_rdata;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // write control
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_en <= 1'b0;
      cfg_cal_en <= 1'b0;
      cfg_block_len_m1 <= 4'd0;
      cfg_requant_shift <= 4'd10;
    end else if (write && addr == REG_CTRL) begin
      cfg_rx_en <= bus_wdata[0];
      cfg_cal_en <= bus_wdata[1];
      cfg_block_len_m1 <= bus_wdata[7:4];
      cfg_requant_shift <= (bus_wdata[11:8] < 4'd4) ? 4'd4 : bus_wdata[11:8];
    end
  end

  // write interrupt enables
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write && addr == REG_IRQ_ENABLE) begin
      irq_enable <= bus_wdata[5:0];
    end
  end

  // write epoch schedule and temperature
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_cal_period <= '0;
    end else if (write && addr == REG_CAL_PERIOD) begin
      cfg_cal_period <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_lead <= 16'd256;
    end else if (write && addr == REG_LB_LEAD) begin
      cfg_lb_lead <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_temp <= '0;
    end else if (write && addr == REG_TEMP) begin
      cfg_temp <= bus_wdata[15:0];
    end
  end

  // write receive carrier and code
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_carr_freq <= '0;
    end else if (write && addr == REG_RX_CARR_FREQ) begin
      cfg_rx_carr_freq <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_carr_phase <= '0;
    end else if (write && addr == REG_RX_CARR_PHASE) begin
      cfg_rx_carr_phase <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_code_rate <= 32'h4000_0000;
    end else if (write && addr == REG_RX_CODE_RATE) begin
      cfg_rx_code_rate <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_code_sel <= 11'h001;
    end else if (write && addr == REG_RX_CODE_SEL) begin
      cfg_rx_code_sel <= bus_wdata[10:0];
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_rx_slew <= '0;
    end else if (write && addr == REG_RX_CODE_SLEW) begin
      cfg_rx_slew <= bus_wdata[12:0];
    end
  end

  // write loopback carrier and code
  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_carr_freq <= '0;
    end else if (write && addr == REG_LB_CARR_FREQ) begin
      cfg_lb_carr_freq <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_carr_phase <= '0;
    end else if (write && addr == REG_LB_CARR_PHASE) begin
      cfg_lb_carr_phase <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_code_rate <= 32'h4000_0000;
    end else if (write && addr == REG_LB_CODE_RATE) begin
      cfg_lb_code_rate <= bus_wdata;
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_code_sel <= 11'h001;
    end else if (write && addr == REG_LB_CODE_SEL) begin
      cfg_lb_code_sel <= bus_wdata[10:0];
    end
  end

  always_ff @(posedge setting_clk) begin
    if (!rst_n) begin
      cfg_lb_slew <= '0;
    end else if (write && addr == REG_LB_CODE_SLEW) begin
      cfg_lb_slew <= bus_wdata[12:0];
    end
  end

  // pulse a slew start with the stored value
  assign rx_slew_start = write & (addr == REG_RX_CODE_SLEW) & (bus_wdata[12:0] != 13'd0) & (bus_wdata[12:0] <= SLEW_MAX);
  assign lb_slew_start = write & (addr == REG_LB_CODE_SLEW) & (bus_wdata[12:0] != 13'd0) & (bus_wdata[12:0] <= SLEW_MAX);

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      cfg_rx_slew_wr <= 1'b0;
      cfg_lb_slew_wr <= 1'b0;
    end else begin
      cfg_rx_slew_wr <= rx_slew_start;
      cfg_lb_slew_wr <= lb_slew_start;
    end
  end

  // write partner measurement
  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      partner_meas <= '0;
    end else if (write && addr == REG_PARTNER_MEAS) begin
      partner_meas <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      partner_epoch <= '0;
    end else if (write && addr == REG_PARTNER_EPOCH) begin
      partner_epoch <= bus_wdata;
    end
  end

  // submit the pair with the stored epoch
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      partner_wr <= 1'b0;
    end else begin
      partner_wr <= write & (addr == REG_PARTNER_EPOCH);
    end
  end

  // write filter control
  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_en <= 1'b0;
    end else if (write && addr == REG_KF_CTRL) begin
      kf_en <= bus_wdata[0];
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      kf_load <= 1'b0;
    end else begin
      kf_load <= write & (addr == REG_KF_CTRL) & bus_wdata[1];
    end
  end

  // Keep LOAD set until a run that started after the request has ended. The
  // request is armed only once the filter is seen idle, so a run already under
  // way when the request arrives does not clear it.
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_armed <= 1'b0;
    end else if (kf_load) begin
      load_pending <= 1'b1;
      load_armed <= 1'b0;
    end else if (load_pending && load_armed && kf_solution) begin
      load_pending <= 1'b0;
    end else if (load_pending && !kf_busy) begin
      load_armed <= 1'b1;
    end
  end

  // write filter noise settings
  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_q_offset <= '0;
    end else if (write && addr == REG_KF_Q_OFFSET) begin
      kf_q_offset <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_q_range <= '0;
    end else if (write && addr == REG_KF_Q_RANGE) begin
      kf_q_range <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_q_hw <= '0;
    end else if (write && addr == REG_KF_Q_HW) begin
      kf_q_hw <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_r_rx <= 32'h0001_0000;
    end else if (write && addr == REG_KF_R_RX) begin
      kf_r_rx <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_r_lb <= 32'h0001_0000;
    end else if (write && addr == REG_KF_R_LB) begin
      kf_r_lb <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_r_partner <= 32'h0001_0000;
    end else if (write && addr == REG_KF_R_PARTNER) begin
      kf_r_partner <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_p0 <= 32'h0100_0000;
    end else if (write && addr == REG_KF_P0) begin
      kf_p0 <= bus_wdata;
    end
  end

  // write initial filter state
  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_init_offset <= '0;
    end else if (write && addr == REG_KF_X_OFFSET) begin
      kf_init_offset <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_init_range <= '0;
    end else if (write && addr == REG_KF_X_RANGE) begin
      kf_init_range <= bus_wdata;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      kf_init_hw <= '0;
    end else if (write && addr == REG_KF_X_HW) begin
      kf_init_hw <= bus_wdata;
    end
  end

  // gather a measurement's fields
  assign meas_result.raw = meas_raw;
  assign meas_result.value = meas_value;
  assign meas_result.edge_flag = meas_peak[24];
  assign meas_result.delta = meas_peak[16:8];
  assign meas_result.kmax = meas_peak[5:0];
  assign meas_result.power = meas_power;
  assign meas_result.epoch = meas_epoch[15:0];

  // keep the last measurement of each channel
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      rx_result <= '0;
    end else if (meas_valid && !meas_channel) begin
      rx_result <= meas_result;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      lb_result <= '0;
    end else if (meas_valid && meas_channel) begin
      lb_result <= meas_result;
    end
  end

  // collect interrupt events
  assign irq_event[IRQ_SOLUTION] = kf_solution;
  assign irq_event[IRQ_RX_MEAS] = meas_valid & ~meas_channel;
  assign irq_event[IRQ_LB_MEAS] = meas_valid & meas_channel;
  assign irq_event[IRQ_PARTNER_REJECT] = kf_reject;
  assign irq_event[IRQ_EPOCH_INVALID] = hist_done & ~hist_done_valid & (hist_done_channel ? cfg_cal_en : cfg_rx_en);
  assign irq_event[IRQ_PPS] = pps_event;

  assign irq_clear = (write && addr == REG_IRQ_STATUS) ? bus_wdata[5:0] : 6'd0;

  // clear on a written 1, with a new event winning
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if ((irq_event | irq_clear) != 6'd0) begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  // drive the interrupt from a flop for its synchronizer
  always_ff @(posedge status_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
