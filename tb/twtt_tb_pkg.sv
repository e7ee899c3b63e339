// Testbench reference arithmetic
package twtt_tb_pkg;

  localparam int EPOCH = 8184;
  localparam int CHIPS = 2046;
  localparam int NUM_TAPS = 32;
  localparam longint DELAY_MOD = 8184 * 256;

  // loop bounds held in variables, so the simulator keeps the loops rolled
  int taps;
  int slot_records;
  int record_words;

  typedef int chips_t[CHIPS];
  typedef int taps_t[NUM_TAPS];

  // ADC signal of one port
  typedef struct {
    int sel;
    int delay;
    int frac;
    logic [31:0] freq;
    logic [31:0] phase;
    int amp;
    logic [15:0] seed;
  } signal_t;

  // front end settings of one channel
  typedef struct {
    logic [31:0] carr_freq;
    logic [31:0] carr_phase;
    int code_sel;
    int shift;
  } channel_t;

  const int COS_TABLE[64] = '{
    127, 126, 125, 122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12,
    0, -12, -25, -37, -49, -60, -71, -81, -90, -98, -106, -112, -117, -122, -125, -126,
    -127, -126, -125, -122, -117, -112, -106, -98, -90, -81, -71, -60, -49, -37, -25, -12,
    0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126};

  const int SIN_TABLE[64] = '{
    0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126,
    127, 126, 125, 122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12,
    0, -12, -25, -37, -49, -60, -71, -81, -90, -98, -106, -112, -117, -122, -125, -126,
    -127, -126, -125, -122, -117, -112, -106, -98, -90, -81, -71, -60, -49, -37, -25, -12};

  // Gold code of one G2 start state, as +1 and -1
  function automatic chips_t gold_chips(input int sel);
    chips_t x;
    logic [10:0] g1;
    logic [10:0] g2;
    logic f1;
    logic f2;
    g1 = 11'h7FF;
    g2 = sel[10:0];
    for (int j = 0; j < CHIPS; j++) begin
      x[j] = (g1[10] ^ g2[10]) ? -1 : 1;
      f1 = g1[10] ^ g1[1];
      f2 = g2[10] ^ g2[7] ^ g2[4] ^ g2[1];
      g1 = {g1[9:0], f1};
      g2 = {g2[9:0], f2};
    end
    return x;
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] s);
    return {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]};
  endfunction

  function automatic int nibble(input logic [3:0] n);
    return n[3] ? int'(n) - 16 : int'(n);
  endfunction

  function automatic int saturate(input int v, input int low, input int high);
    if (v < low) return low;
    if (v > high) return high;
    return v;
  endfunction

  function automatic int mod_floor(input longint a, input longint b);
    longint r;
    r = a % b;
    if (r < 0) r += b;
    return int'(r);
  endfunction

  // ADC word of sample m, given the noise state of that sample
  function automatic void signal_word(input signal_t s, input chips_t x, input longint m,
                                      input logic [15:0] noise, output int i, output int q);
    int u;
    int v;
    int w;
    int k;
    logic [31:0] theta;
    longint product;
    if (m < 0) begin
      i = 0;
      q = 0;
      return;
    end
    u = mod_floor(m - s.delay, EPOCH);
    v = mod_floor(m - s.delay - 1, EPOCH);
    w = (4 - s.frac) * x[u >> 2] + s.frac * x[v >> 2];
    product = longint'(s.freq) * m;
    theta = s.phase + product[31:0];
    k = int'(theta[31:26]);
    i = saturate(((w * s.amp * COS_TABLE[k]) >>> 9) + nibble(noise[3:0]), -512, 511);
    q = saturate(((w * s.amp * SIN_TABLE[k]) >>> 9) + nibble(noise[11:8]), -512, 511);
  endfunction

  // Over-range flag of sample m
  function automatic bit over_range(input int every, input longint m);
    return every > 0 && m >= 0 && m % every == 0;
  endfunction

  // Mixer and requantizer of one word
  function automatic void front_end(input int i, input int q, input logic [31:0] phase,
                                    input int shift, output int si, output int sq);
    int k;
    int ip;
    int qp;
    k = int'(phase[31:26]);
    ip = i * COS_TABLE[k] + q * SIN_TABLE[k];
    qp = q * COS_TABLE[k] - i * SIN_TABLE[k];
    si = saturate((ip + (1 << (shift - 1))) >>> shift, -63, 63);
    sq = saturate((qp + (1 << (shift - 1))) >>> shift, -63, 63);
  endfunction

  // History rounding of a 20-bit accumulator
  function automatic int hist_round(input int acc);
    logic [19:0] sum;
    sum = 20'(acc) + 20'd8;
    return int'($signed(sum[19:4]));
  endfunction

  function automatic logic [31:0] hist_word(input int acc_i, input int acc_q);
    logic [15:0] hi;
    logic [15:0] lo;
    hi = 16'(hist_round(acc_i));
    lo = 16'(hist_round(acc_q));
    return {hi, lo};
  endfunction

  function automatic int word_i(input logic [31:0] w);
    return int'($signed(w[31:16]));
  endfunction

  function automatic int word_q(input logic [31:0] w);
    return int'($signed(w[15:0]));
  endfunction

  // Replica phase in samples with 8 fraction bits, for a code position p in samples
  function automatic int replica_phase(input longint p);
    return mod_floor(-256 * p, DELAY_MOD);
  endfunction

  // Table interpolation
  function automatic int table_corr(input int low, input int high, input int temp);
    longint step;
    step = (longint'(high) - longint'(low)) * (temp & 255);
    return low + int'(step >>> 8);
  endfunction

  // Discriminator result of one block
  typedef struct {
    int kmax;
    int delta;
    bit edge_flag;
    longint power;
    int raw;
  } peak_t;

  function automatic peak_t discriminate(input longint p[NUM_TAPS], input int rep, input int occ);
    peak_t r;
    longint a;
    longint b;
    longint c;
    longint num;
    longint den;
    longint mag;
    r.kmax = 0;
    for (int k = 1; k < taps; k++) begin
      if (p[k] > p[r.kmax]) r.kmax = k;
    end
    r.power = p[r.kmax];
    r.edge_flag = (r.kmax == 0) || (r.kmax == NUM_TAPS - 1);
    r.delta = 0;
    if (!r.edge_flag) begin
      a = p[r.kmax - 1];
      b = p[r.kmax];
      c = p[r.kmax + 1];
      num = c - a;
      den = 2 * (2 * b - a - c);
      if (den != 0) begin
        mag = (256 * (num < 0 ? -num : num)) / den;
        r.delta = int'(num < 0 ? -mag : mag);
      end
    end
    r.raw = mod_floor(longint'(rep) + 256 * r.kmax + r.delta - 256 * occ - 256 * 3, DELAY_MOD);
    return r;
  endfunction

endpackage
