// Ranging engine constants
package twtt_pkg;

  // epoch and code
  localparam int EPOCH_CYCLES = 8184;
  localparam int CODE_CHIPS = 2046;
  localparam int SAMPLES_PER_CHIP = 4;

  // sample path
  localparam int ADC_BITS = 10;
  localparam int WORD_BITS = 21;
  localparam int SAMPLE_BITS = 7;
  localparam int ACC_BITS = 20;
  localparam int HIST_BITS = 16;
  localparam int LATENCY_FIXED = 7;
  localparam int LATENCY_ALIGN = 3;
  localparam int OCC_CENTRE = 3;

  // history and tables
  localparam int HIST_SLOTS = 16;
  localparam int TAP_SLOTS = 64;
  localparam int TABLE_DEPTH = 256;

  // fixed-point delay format: samples with 8 fraction bits
  localparam int FRAC_BITS = 8;
  localparam int DELAY_BITS = 21;

  // register byte offsets
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_CAL_PERIOD = 16'h0014;
  localparam logic [15:0] REG_LB_LEAD = 16'h0018;
  localparam logic [15:0] REG_EPOCH_COUNT = 16'h001C;
  localparam logic [15:0] REG_PPS_EPOCH = 16'h0020;
  localparam logic [15:0] REG_PPS_CYCLE = 16'h0024;
  localparam logic [15:0] REG_TEMP = 16'h0028;

  localparam logic [15:0] REG_RX_CARR_FREQ = 16'h0040;
  localparam logic [15:0] REG_RX_CODE_RATE = 16'h0044;
  localparam logic [15:0] REG_RX_CODE_SEL = 16'h0048;
  localparam logic [15:0] REG_RX_CODE_SLEW = 16'h004C;
  localparam logic [15:0] REG_LB_CARR_FREQ = 16'h0050;
  localparam logic [15:0] REG_LB_CODE_RATE = 16'h0054;
  localparam logic [15:0] REG_LB_CODE_SEL = 16'h0058;
  localparam logic [15:0] REG_LB_CODE_SLEW = 16'h005C;
  localparam logic [15:0] REG_RX_CARR_PHASE = 16'h0060;
  localparam logic [15:0] REG_LB_CARR_PHASE = 16'h0064;

  localparam logic [15:0] REG_RX_RAW = 16'h0080;
  localparam logic [15:0] REG_RX_MEAS = 16'h0084;
  localparam logic [15:0] REG_RX_PEAK = 16'h0088;
  localparam logic [15:0] REG_RX_POWER = 16'h008C;
  localparam logic [15:0] REG_LB_RAW = 16'h0090;
  localparam logic [15:0] REG_LB_MEAS = 16'h0094;
  localparam logic [15:0] REG_LB_PEAK = 16'h0098;
  localparam logic [15:0] REG_LB_POWER = 16'h009C;
  localparam logic [15:0] REG_RX_REP = 16'h00A0;
  localparam logic [15:0] REG_LB_REP = 16'h00A4;
  localparam logic [15:0] REG_RX_MEAS_EPOCH = 16'h00A8;
  localparam logic [15:0] REG_LB_MEAS_EPOCH = 16'h00AC;
  localparam logic [15:0] REG_RX_NEWEST = 16'h00B0;
  localparam logic [15:0] REG_LB_NEWEST = 16'h00B4;

  localparam logic [15:0] REG_PARTNER_MEAS = 16'h00C0;
  localparam logic [15:0] REG_PARTNER_EPOCH = 16'h00C4;

  localparam logic [15:0] REG_KF_CTRL = 16'h00E0;
  localparam logic [15:0] REG_KF_Q_OFFSET = 16'h00E4;
  localparam logic [15:0] REG_KF_Q_RANGE = 16'h00E8;
  localparam logic [15:0] REG_KF_Q_HW = 16'h00EC;
  localparam logic [15:0] REG_KF_R_RX = 16'h00F0;
  localparam logic [15:0] REG_KF_R_LB = 16'h00F4;
  localparam logic [15:0] REG_KF_R_PARTNER = 16'h00F8;
  localparam logic [15:0] REG_KF_P0 = 16'h00FC;

  localparam logic [15:0] REG_RX_SLOT = 16'h0100;
  localparam logic [15:0] REG_LB_SLOT = 16'h0140;

  localparam logic [15:0] REG_KF_X_OFFSET = 16'h0200;
  localparam logic [15:0] REG_KF_X_RANGE = 16'h0204;
  localparam logic [15:0] REG_KF_X_HW = 16'h0208;
  localparam logic [15:0] REG_KF_P_OO = 16'h020C;
  localparam logic [15:0] REG_KF_P_RR = 16'h0210;
  localparam logic [15:0] REG_KF_P_HH = 16'h0214;
  localparam logic [15:0] REG_KF_P_OR = 16'h0218;
  localparam logic [15:0] REG_KF_P_OH = 16'h021C;
  localparam logic [15:0] REG_KF_P_RH = 16'h0220;
  localparam logic [15:0] REG_KF_EPOCH = 16'h0224;
  localparam logic [15:0] REG_KF_REJECTS = 16'h0228;

  // memory windows
  localparam logic [15:0] WIN_RX_HIST = 16'h1000;
  localparam logic [15:0] WIN_LB_HIST = 16'h2000;
  localparam logic [15:0] WIN_TX_TABLE = 16'h3000;
  localparam logic [15:0] WIN_RX_TABLE = 16'h3400;

  // memory selects on the history controller's ports
  localparam logic [1:0] MEM_RX_HIST = 2'd0;
  localparam logic [1:0] MEM_LB_HIST = 2'd1;
  localparam logic [1:0] MEM_TX_TABLE = 2'd2;
  localparam logic [1:0] MEM_RX_TABLE = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5457_0100;

endpackage
