// Epoch timer and calibration schedule
module epoch_timer
  import twtt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_mode,
  input  logic        cfg_rx_en,
  input  logic        cfg_cal_en,
  input  logic [15:0] cfg_cal_period,
  input  logic [15:0] cfg_lb_lead,
  input  logic        pps_in,
  output logic        epoch_start,
  output logic        epoch_end,
  output logic        epoch_cal,
  output logic [12:0] epoch_cycle,
  output logic [31:0] epoch_count,
  output logic        rx_buf_enable,
  output logic        lb_buf_enable,
  output logic        lb_adc_request,
  output logic        lb_adc_en,
  output logic        mod_epoch,
  output logic        mod_chip,
  output logic        pps_event,
  output logic [31:0] pps_epoch,
  output logic [12:0] pps_cycle
);

  localparam logic [12:0] LAST_CYCLE = 13'(EPOCH_CYCLES - 1);
  localparam logic [15:0] LEAD_MIN = 16'd64;
  localparam logic [15:0] LEAD_MAX = 16'(EPOCH_CYCLES - 1);
  localparam logic [12:0] THRESHOLD_RESET = 13'(EPOCH_CYCLES - 1 - 256);

  // epoch counter
  logic        started;
  logic [1:0]  cycle_low;
  logic [10:0] cycle_high;
  logic [12:0] cycle_next;
  logic        start_next;
  logic        end_next;

  // gated clocks
  logic        count_enable;
  logic        event_enable;
  logic        count_clk;
  logic        event_clk;

  // schedule remainder, epoch_count mod sched_period
  logic [15:0] sched_rem;
  logic [15:0] sched_period;
  logic        dividing;
  logic [4:0]  divide_bit;
  logic [16:0] trial;
  logic [16:0] rem_plus_one;
  logic [15:0] rem_next;
  logic        period_changed;
  logic        sched_ready;

  // calibration decision
  logic next_cal;
  logic decided;
  logic pending;
  logic decision;
  logic ahead;

  // loopback request
  logic [12:0] lead_clamped;
  logic [12:0] threshold;
  logic        lb_adc_next;

  // pulse per second
  logic pps_sample;
  logic pps_prev;
  logic pps_edge;

  // count cycles within the epoch
  assign epoch_cycle = {cycle_high, cycle_low};
  assign cycle_next = (!started || epoch_end) ? '0 : epoch_cycle + 1'b1;
  assign start_next = ~started | epoch_end;
  assign end_next = started & (epoch_cycle == LAST_CYCLE - 1'b1);

  // gate the upper count and the event registers
  // Only the two lowest count bits and mod_chip change in every cycle. The
  // upper bits change on the carry out of them, and the event registers only
  // around an epoch boundary, while the schedule is recomputed or on a PPS
  // edge.
  assign count_enable = cycle_low == 2'b11;
  assign event_enable = ~sync_rst_n | ~started | end_next | epoch_end | epoch_start
                      | pending | dividing | period_changed
                      | (pps_sample ^ pps_prev) | pps_event;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_mode (scan_mode),
    .gclk      (count_clk)
  );

  clock_gate u_event_gate (
    .clk       (clk),
    .enable    (event_enable),
    .scan_mode (scan_mode),
    .gclk      (event_clk)
  );

  // The counter, the strobes and the PPS edge registers feed the gates' enables, so they take the
  // gate reset, which is asserted on a clock edge. mod_chip and mod_epoch keep the asynchronous
  // reset and fall at once.
  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      cycle_low <= '0;
    end else begin
      cycle_low <= cycle_next[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_chip <= 1'b0;
    end else begin
      mod_chip <= cycle_next[1:0] == 2'b00;
    end
  end

  always_ff @(posedge count_clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      cycle_high <= '0;
    end else begin
      cycle_high <= cycle_next[12:2];
    end
  end

  // mark the epoch start and end
  always_ff @(posedge event_clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      started <= 1'b0;
      epoch_start <= 1'b0;
      epoch_end <= 1'b0;
    end else begin
      started <= 1'b1;
      epoch_start <= start_next;
      epoch_end <= end_next;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_epoch <= 1'b0;
    end else begin
      mod_epoch <= start_next;
    end
  end

  // count epochs
  // The event registers take the synchronous core reset. The strobes, the
  // cycle counter and the loopback request take the gate reset.
  always_ff @(posedge event_clk) begin
    if (!sync_rst_n) begin
      epoch_count <= '0;
    end else if (epoch_end) begin
      epoch_count <= epoch_count + 1'b1;
    end
  end

  // step the remainder by one epoch
  assign rem_plus_one = {1'b0, sched_rem} + 1'b1;
  assign rem_next = (rem_plus_one == {1'b0, sched_period}) ? '0 : rem_plus_one[15:0];

  // divide the epoch count bit by bit after a period change
  assign trial = {sched_rem, epoch_count[divide_bit]};
  assign period_changed = cfg_cal_period != sched_period;
  assign sched_ready = ~dividing & ~period_changed;

  always_ff @(posedge event_clk) begin
    if (!sync_rst_n) begin
      sched_rem <= '0;
      sched_period <= '0;
      dividing <= 1'b0;
      divide_bit <= '0;
    end else if (!dividing && period_changed) begin
      sched_rem <= '0;
      sched_period <= cfg_cal_period;
      dividing <= 1'b1;
      divide_bit <= 5'd31;
    end else if (dividing && epoch_end) begin
      sched_rem <= '0;
      divide_bit <= 5'd31;
    end else if (dividing) begin
      sched_rem <= (trial >= {1'b0, sched_period}) ? 16'(trial - {1'b0, sched_period}) : trial[15:0];
      divide_bit <= divide_bit - 1'b1;
      dividing <= divide_bit != 5'd0;
    end else if (epoch_end) begin
      sched_rem <= rem_next;
    end
  end

  // decide at each epoch start whether the next epoch calibrates
  assign decision = cfg_cal_en & (sched_period != '0) & (rem_next == sched_period - 1'b1);
  assign ahead = decided ? next_cal : ((epoch_start | pending) & sched_ready & decision);

  always_ff @(posedge event_clk) begin
    if (!sync_rst_n) begin
      next_cal <= 1'b0;
      decided <= 1'b0;
      pending <= 1'b0;
    end else if (epoch_end) begin
      decided <= 1'b0;
      pending <= 1'b0;
    end else if ((epoch_start || pending) && sched_ready) begin
      next_cal <= decision;
      decided <= 1'b1;
      pending <= 1'b0;
    end else if (epoch_start) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge event_clk) begin
    if (!sync_rst_n) begin
      epoch_cal <= 1'b0;
    end else if (epoch_end) begin
      epoch_cal <= ahead;
    end
  end

  // take the clamped lead for the next epoch
  assign lead_clamped = (cfg_lb_lead < LEAD_MIN) ? LEAD_MIN[12:0] : (cfg_lb_lead > LEAD_MAX) ? LEAD_MAX[12:0] : cfg_lb_lead[12:0];

  always_ff @(posedge event_clk) begin
    if (!sync_rst_n) begin
      threshold <= THRESHOLD_RESET;
    end else if (epoch_end) begin
      threshold <= LAST_CYCLE - lead_clamped;
    end
  end

  // request the loopback ADC ahead of calibration epochs
  // The request and the receive buffer enable stay on the free clock. They
  // reach the buffers' write-side resets through logic, and Verilator, which
  // runs the sign-off bench, missed that reset edge when either came from a
  // gated clock.
  assign lb_adc_next = lb_adc_request ? !(epoch_end && !ahead) : (ahead && epoch_cycle >= threshold);

  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      lb_adc_request <= 1'b0;
    end else begin
      lb_adc_request <= lb_adc_next;
    end
  end

  // drive the port from a copy on the asynchronous reset
  // The request takes the gate reset, which waits for clock edges, while the port must fall as soon
  // as core_rst_n does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_adc_en <= 1'b0;
    end else begin
      lb_adc_en <= lb_adc_next;
    end
  end

  assign lb_buf_enable = lb_adc_request;

  // enable the receive buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_buf_enable <= 1'b0;
    end else begin
      rx_buf_enable <= cfg_rx_en;
    end
  end

  // tag the rising edge of the pulse per second
  // The edge detector resets high so that a pulse already high at reset release is not taken for an edge.
  assign pps_edge = pps_sample & ~pps_prev;

  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      pps_sample <= 1'b1;
    end else begin
      pps_sample <= pps_in;
    end
  end

  always_ff @(posedge event_clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      pps_prev <= 1'b1;
      pps_event <= 1'b0;
    end else begin
      pps_prev <= pps_sample;
      pps_event <= pps_edge;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_epoch <= '0;
      pps_cycle <= '0;
    end else if (pps_edge) begin
      pps_epoch <= epoch_count;
      pps_cycle <= epoch_cycle;
    end
  end

endmodule
