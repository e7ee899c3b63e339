// Accumulator carry probe
`timescale 1ns / 1ps

module carry_probe_tb;
  import twtt_tb_pkg::*;

  localparam int GROUPS = 4;
  localparam int GROUP_TAPS = NUM_TAPS / GROUPS;
  localparam int ACC = 20;
  localparam int LOW_MIN = 7;
  localparam int LOW_MAX = 13;

  twtt_tb bench ();

  longint samples = 0;
  longint window_cycles = 0;
  longint window_samples = 0;
  real window_from_ns = 0.0;
  real window_to_ns = 0.0;
  longint firsts = 0;
  longint magnitude_i = 0;
  longint magnitude_q = 0;
  longint events_i [LOW_MIN:LOW_MAX];
  longint events_q [LOW_MIN:LOW_MAX];
  longint events_either [LOW_MIN:LOW_MAX];
  longint gated_i = 0;
  longint gated_q = 0;
  int sum_i [NUM_TAPS];
  int sum_q [NUM_TAPS];

  initial begin
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_to_ns=%f", window_to_ns));
    for (int low = LOW_MIN; low <= LOW_MAX; low++) begin
      events_i[low] = 0;
      events_q[low] = 0;
      events_either[low] = 0;
    end
    for (int tap = 0; tap < NUM_TAPS; tap++) begin
      sum_i[tap] = 0;
      sum_q[tap] = 0;
    end
  end

  // sign-extend a 7-bit sample
  function automatic int widen(input logic [6:0] sample);
    return int'(signed'(sample));
  endfunction

  // step one tap's model and count the cycles in which its upper bits would take an edge
  task automatic step_tap(input int tap, input logic first, input logic chip, input int sample_i, input int sample_q);
    int next_i;
    int next_q;
    bit move_i;
    bit move_q;
    next_i = (first ? 0 : sum_i[tap]) + (chip ? -sample_i : sample_i);
    next_q = (first ? 0 : sum_q[tap]) + (chip ? -sample_q : sample_q);
    next_i = int'(signed'(ACC'(next_i)));
    next_q = int'(signed'(ACC'(next_q)));
    for (int low = LOW_MIN; low <= LOW_MAX; low++) begin
      move_i = first || ((next_i >>> low) != (sum_i[tap] >>> low));
      move_q = first || ((next_q >>> low) != (sum_q[tap] >>> low));
      events_i[low] += move_i;
      events_q[low] += move_q;
      events_either[low] += move_i | move_q;
    end
    sum_i[tap] = next_i;
    sum_q[tap] = next_q;
  endtask

  // Sample the group registers between edges, where every group holds the same sample. The
  // active slots take an edge when live or first is set.
  for (genvar g = 0; g < GROUPS; g++) begin : g_watch
    always @(negedge bench.core_clk) begin
      automatic logic live = bench.dut.u_corr.g_group[g].u_group.group_live;
      automatic logic first = bench.dut.u_corr.g_group[g].u_group.group_first;
      automatic int sample_i = widen(bench.dut.u_corr.g_group[g].u_group.group_i);
      automatic int sample_q = widen(bench.dut.u_corr.g_group[g].u_group.group_q);
      automatic logic [GROUP_TAPS-1:0] chips = bench.dut.u_corr.g_group[g].u_group.group_chips;
      if (g == 0 && $realtime >= window_from_ns && $realtime < window_to_ns) begin
        window_cycles++;
        window_samples += (live === 1'b1 || first === 1'b1);
      end
      if (live === 1'b1 || first === 1'b1) begin
        if (g == 0) begin
          samples++;
          firsts += first;
          magnitude_i += sample_i < 0 ? -sample_i : sample_i;
          magnitude_q += sample_q < 0 ? -sample_q : sample_q;
        end
        for (int k = 0; k < GROUP_TAPS; k++) begin
          step_tap(g * GROUP_TAPS + k, first, chips[k], sample_i, sample_q);
        end
      end
    end
  end

  // count the edges that the taps' upper gates pass
  for (genvar g = 0; g < GROUPS; g++) begin : g_count
    for (genvar k = 0; k < GROUP_TAPS; k++) begin : g_tap
      always @(posedge bench.dut.u_corr.g_group[g].u_group.g_tap[k].u_tap.clk_high_i) gated_i++;
      always @(posedge bench.dut.u_corr.g_group[g].u_group.g_tap[k].u_tap.clk_high_q) gated_q++;
    end
  end

  final begin
    longint tap_samples;
    tap_samples = samples * NUM_TAPS;
    if (samples == 0) begin
      $display("CARRY PROBE FAIL: no live sample seen");
    end else begin
      $display("carry probe: %0d active edges per tap, %0d of them first, mean |I| %0.2f, mean |Q| %0.2f",
               samples, firsts, real'(magnitude_i) / real'(samples), real'(magnitude_q) / real'(samples));
      for (int low = LOW_MIN; low <= LOW_MAX; low++) begin
        $display("carry probe: low bits %0d, upper edges per tap and sample: I %0.5f, Q %0.5f, I or Q %0.5f",
                 low, real'(events_i[low]) / real'(tap_samples), real'(events_q[low]) / real'(tap_samples),
                 real'(events_either[low]) / real'(tap_samples));
      end
      $display("carry probe: upper gates passed I %0.5f, Q %0.5f edges per tap and sample",
               real'(gated_i) / real'(tap_samples), real'(gated_q) / real'(tap_samples));
      if (window_cycles > 0) begin
        $display("carry probe: %0d active edges in %0d core cycles from %0.0f to %0.0f ns", window_samples,
                 window_cycles, window_from_ns, window_to_ns);
      end
      $display("CARRY PROBE DONE");
    end
  end

endmodule
