// ADC port driver for the testbench
`timescale 1ns / 1ps

module adc_source
  import twtt_tb_pkg::*;
(
  input  longint      cycle,
  output logic        fclk,
  output logic [9:0]  i,
  output logic [9:0]  q,
  output logic        ovr
);

  // clock
  real period_ns = 12.218;
  real data_delay_ns = 3.0;
  bit running = 0;
  longint edges = 0;
  realtime first_edge;
  realtime next_edge;

  // signal; by_edge indexes samples by clock edge instead of core cycle
  signal_t signal;
  chips_t chips;
  bit by_edge = 0;
  longint edge_base = 0;
  longint sample_edges = 0;
  bit impulse = 0;
  longint impulse_m = 0;
  longint impulse_m2 = 0;
  int impulse_value = 0;

  // One-off slips: no edge, or a second edge extra_ns after the first, in the given core cycle.
  // The second edge comes before the data changes, so it takes the same word again.
  longint skip_cycle = -1;
  longint extra_cycle = -1;
  real extra_ns = 1.0;

  // over-range flag on every sample whose index is a multiple of ovr_every (0 for none)
  int ovr_every = 0;

  // noise state, advanced lazily to the sample index
  logic [15:0] noise;
  longint noise_m = 0;

  initial begin
    fclk = 0;
    i = '0;
    q = '0;
    ovr = 0;
    signal = '{sel: 1, delay: 0, frac: 0, freq: 0, phase: 0, amp: 0, seed: 0};
    chips = gold_chips(1);
    noise = 0;
  end

  function automatic void set_signal(input signal_t s);
    signal = s;
    chips = gold_chips(s.sel);
    noise = s.seed;
    noise_m = 0;
    impulse = 0;
  endfunction

  // Start the clock with its first rising edge at a given time
  task automatic start(input realtime at);
    first_edge = at;
    next_edge = at;
    edges = 0;
    sample_edges = 0;
    running = 1;
  endtask

  // Change the period from the next edge on
  task automatic retime(input real period);
    if (next_edge < $realtime) next_edge = $realtime + period;
    first_edge = next_edge;
    edges = 0;
    period_ns = period;
  endtask

  task automatic stop();
    running = 0;
  endtask

  // Number samples by edge from the next edge on
  task automatic follow_edges();
    sample_edges = 0;
    by_edge = 1;
  endtask

  function automatic void word_of(input longint m, output int wi, output int wq);
    if (impulse) begin
      wi = (m == impulse_m) ? impulse_value : 0;
      wq = (m == impulse_m2) ? impulse_value : 0;
      return;
    end
    if (m < 0) begin
      wi = 0;
      wq = 0;
      return;
    end
    if (m < noise_m) begin
      noise = signal.seed;
      noise_m = 0;
    end
    while (noise_m < m) begin
      noise = lfsr_step(noise);
      noise_m++;
    end
    signal_word(signal, chips, m, noise, wi, wq);
  endfunction

  // Drive the word of the next sample after each rising edge
  initial begin
    int wi;
    int wq;
    longint m;
    forever begin
      wait (running);
      if ($realtime < next_edge) #(next_edge - $realtime);
      if (!running) continue;
      // the words keep to the sample grid while an edge is missing
      if (cycle == skip_cycle) begin
        word_of(cycle + 1, wi, wq);
        i <= #(data_delay_ns) 10'(wi);
        q <= #(data_delay_ns) 10'(wq);
        ovr <= #(data_delay_ns) over_range(ovr_every, cycle + 1);
        edges++;
        next_edge = first_edge + edges * period_ns;
        continue;
      end
      if (sample_edges == 0) edge_base = cycle;
      fclk = 1;
      m = by_edge ? edge_base + sample_edges + 1 : cycle + 1;
      sample_edges++;
      word_of(m, wi, wq);
      i <= #(data_delay_ns) 10'(wi);
      q <= #(data_delay_ns) 10'(wq);
      ovr <= #(data_delay_ns) over_range(ovr_every, m);
      edges++;
      next_edge = first_edge + edges * period_ns;
      if (cycle == extra_cycle) begin
        #(extra_ns / 2.0);
        fclk = 0;
        #(extra_ns / 2.0);
        fclk = 1;
        #1.5;
        fclk = 0;
      end else begin
        if (next_edge > $realtime) #((next_edge - $realtime) / 2.0);
        fclk = 0;
      end
    end
  end

endmodule
