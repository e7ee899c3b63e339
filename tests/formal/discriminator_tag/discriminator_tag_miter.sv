// Discriminator table tag miter
module discriminator_tag_miter
  import twtt_pkg::*;
#(
  parameter int NUM_TAPS = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [3:0]            cfg_block_len_m1,
  input  logic [15:0]           cfg_temp,
  input  logic                  hist_done,
  input  logic                  hist_done_channel,
  input  logic                  hist_done_valid,
  input  logic [3:0]            rx_newest_slot,
  input  logic [3:0]            lb_newest_slot,
  input  logic [15:0]           rx_newest_epoch,
  input  logic [15:0]           lb_newest_epoch,
  input  logic [63:0]           rx_slot_meta,
  input  logic [63:0]           lb_slot_meta,
  input  logic [DELAY_BITS-1:0] rx_newest_rep,
  input  logic [DELAY_BITS-1:0] lb_newest_rep,
  input  logic                  mem_grant,
  input  logic                  mem_rvalid,
  input  logic [31:0]           mem_rdata
);

  localparam logic [2:0] SUM_STATE = 3'd1;

  `define SAME(name) (u_original.name == u_mutant.name)

  // original outputs
  logic                  original_mem_req;
  logic [1:0]            original_mem_sel;
  logic [9:0]            original_mem_addr;
  logic                  original_busy;
  logic [4:0]            original_rx_valid_run;
  logic [4:0]            original_lb_valid_run;
  logic                  original_meas_valid;
  logic                  original_meas_none;
  logic                  original_meas_channel;
  logic [31:0]           original_meas_value;
  logic [DELAY_BITS-1:0] original_meas_raw;
  logic [31:0]           original_meas_peak;
  logic [31:0]           original_meas_power;
  logic [31:0]           original_meas_epoch;

  // mutant outputs
  logic                  mutant_mem_req;
  logic [1:0]            mutant_mem_sel;
  logic [9:0]            mutant_mem_addr;
  logic                  mutant_busy;
  logic [4:0]            mutant_rx_valid_run;
  logic [4:0]            mutant_lb_valid_run;
  logic                  mutant_meas_valid;
  logic                  mutant_meas_none;
  logic                  mutant_meas_channel;
  logic [31:0]           mutant_meas_value;
  logic [DELAY_BITS-1:0] mutant_meas_raw;
  logic [31:0]           mutant_meas_peak;
  logic [31:0]           mutant_meas_power;
  logic [31:0]           mutant_meas_epoch;

  discriminator #(
    .NUM_TAPS (NUM_TAPS)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .cfg_block_len_m1  (cfg_block_len_m1),
    .cfg_temp          (cfg_temp),
    .hist_done         (hist_done),
    .hist_done_channel (hist_done_channel),
    .hist_done_valid   (hist_done_valid),
    .rx_newest_slot    (rx_newest_slot),
    .lb_newest_slot    (lb_newest_slot),
    .rx_newest_epoch   (rx_newest_epoch),
    .lb_newest_epoch   (lb_newest_epoch),
    .rx_slot_meta      (rx_slot_meta),
    .lb_slot_meta      (lb_slot_meta),
    .rx_newest_rep     (rx_newest_rep),
    .lb_newest_rep     (lb_newest_rep),
    .mem_req           (original_mem_req),
    .mem_sel           (original_mem_sel),
    .mem_addr          (original_mem_addr),
    .mem_grant         (mem_grant),
    .mem_rvalid        (mem_rvalid),
    .mem_rdata         (mem_rdata),
    .busy              (original_busy),
    .rx_valid_run      (original_rx_valid_run),
    .lb_valid_run      (original_lb_valid_run),
    .meas_valid        (original_meas_valid),
    .meas_none         (original_meas_none),
    .meas_channel      (original_meas_channel),
    .meas_value        (original_meas_value),
    .meas_raw          (original_meas_raw),
    .meas_peak         (original_meas_peak),
    .meas_power        (original_meas_power),
    .meas_epoch        (original_meas_epoch)
  );

  discriminator_mutant #(
    .NUM_TAPS (NUM_TAPS)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .cfg_block_len_m1  (cfg_block_len_m1),
    .cfg_temp          (cfg_temp),
    .hist_done         (hist_done),
    .hist_done_channel (hist_done_channel),
    .hist_done_valid   (hist_done_valid),
    .rx_newest_slot    (rx_newest_slot),
    .lb_newest_slot    (lb_newest_slot),
    .rx_newest_epoch   (rx_newest_epoch),
    .lb_newest_epoch   (lb_newest_epoch),
    .rx_slot_meta      (rx_slot_meta),
    .lb_slot_meta      (lb_slot_meta),
    .rx_newest_rep     (rx_newest_rep),
    .lb_newest_rep     (lb_newest_rep),
    .mem_req           (mutant_mem_req),
    .mem_sel           (mutant_mem_sel),
    .mem_addr          (mutant_mem_addr),
    .mem_grant         (mem_grant),
    .mem_rvalid        (mem_rvalid),
    .mem_rdata         (mem_rdata),
    .busy              (mutant_busy),
    .rx_valid_run      (mutant_rx_valid_run),
    .lb_valid_run      (mutant_lb_valid_run),
    .meas_valid        (mutant_meas_valid),
    .meas_none         (mutant_meas_none),
    .meas_channel      (mutant_meas_channel),
    .meas_value        (mutant_meas_value),
    .meas_raw          (mutant_meas_raw),
    .meas_peak         (mutant_meas_peak),
    .meas_power        (mutant_meas_power),
    .meas_epoch        (mutant_meas_epoch)
  );

  // model the history controller's read pipeline
  // Both blocks take the same synchronous core reset, which empties this
  // pipeline together with the discriminator's tag queue.
  logic [2:0] read_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], mem_grant};
    end
  end

  // bound the read port by the controller's guarantees
  always_comb begin
    assume (!mem_grant || original_mem_req);
    assume (mem_rvalid == read_stage[2]);
  end

  // start from reset with both copies in one state
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // compare every register but table_entry
  logic state_equal;

  assign state_equal =
    `SAME(rx_block_count) &&
    `SAME(lb_block_count) &&
    `SAME(rx_valid_run) &&
    `SAME(lb_valid_run) &&
    `SAME(meas_none) &&
    `SAME(channel) &&
    `SAME(block_len_m1) &&
    `SAME(temp_index) &&
    `SAME(temp_fraction) &&
    `SAME(newest_slot) &&
    `SAME(newest_occ) &&
    `SAME(newest_epoch) &&
    `SAME(newest_rep) &&
    `SAME(issue_table) &&
    `SAME(issue_sum) &&
    `SAME(issue_entry) &&
    `SAME(issue_tap) &&
    `SAME(issue_epoch) &&
    `SAME(issue_slot) &&
    `SAME(issue_occ) &&
    `SAME(issue_base) &&
    `SAME(request_held) &&
    `SAME(mem_sel) &&
    `SAME(mem_addr) &&
    `SAME(request_tag) &&
    `SAME(tag_write) &&
    `SAME(tag_read) &&
    `SAME(tag_count) &&
    `SAME(tag_fifo[0]) &&
    `SAME(tag_fifo[1]) &&
    `SAME(tag_fifo[2]) &&
    `SAME(tag_fifo[3]) &&
    `SAME(tables_ready) &&
    `SAME(table_word[0]) &&
    `SAME(table_word[1]) &&
    `SAME(table_word[2]) &&
    `SAME(table_word[3]) &&
    `SAME(word_valid) &&
    `SAME(word_last) &&
    `SAME(word_i) &&
    `SAME(word_q) &&
    `SAME(square_valid) &&
    `SAME(square_last) &&
    `SAME(square_i) &&
    `SAME(square_q) &&
    `SAME(power_fresh) &&
    `SAME(power_full) &&
    `SAME(power) &&
    `SAME(peak_tap) &&
    `SAME(kmax) &&
    `SAME(power_prev) &&
    `SAME(power_a) &&
    `SAME(power_b) &&
    `SAME(power_c) &&
    `SAME(want_c) &&
    `SAME(sum_done) &&
    `SAME(slope_num) &&
    `SAME(slope_half_den) &&
    `SAME(edge_peak) &&
    `SAME(delta) &&
    `SAME(peak_offset) &&
    `SAME(raw_sum) &&
    `SAME(raw) &&
    `SAME(corr_busy) &&
    `SAME(corr_second) &&
    `SAME(corr_step) &&
    `SAME(corr_done) &&
    `SAME(corr_acc) &&
    `SAME(corr_diff) &&
    `SAME(corr_total) &&
    `SAME(state) &&
    `SAME(divider_start) &&
    `SAME(meas_valid) &&
    `SAME(meas_value) &&
    `SAME(u_divider.remainder) &&
    `SAME(u_divider.steps_left) &&
    `SAME(u_divider.running) &&
    `SAME(u_divider.done) &&
    `SAME(u_divider.quotient);

  // count history reads returned since the run start
  logic [1:0] history_returns;
  logic       history_returned;

  always_ff @(posedge clk) begin
    if (!rst_n || u_original.start) begin
      history_returns <= '0;
      history_returned <= 1'b0;
    end else if (mem_rvalid && !u_original.return_tag[2]) begin
      history_returns <= history_returns + 1'b1;
      history_returned <= 1'b1;
    end
  end

  // decode the outstanding reads, oldest first
  logic [2:0] queue_tag [4];
  logic [3:0] queue_live;
  logic [2:0] queue_newest;
  logic       queue_has_table;
  logic       queue_ordered;
  logic [2:0] queue_last;

  always_comb begin
    queue_has_table = 1'b0;
    queue_ordered = 1'b1;
    queue_last = '0;
    for (int entry = 0; entry < 4; entry++) begin
      queue_tag[entry] = u_original.tag_fifo[2'(u_original.tag_read + 2'(entry))];
      queue_live[entry] = 3'(entry) < u_original.tag_count;
      if (queue_live[entry] && queue_tag[entry][2]) begin
        queue_has_table = 1'b1;
      end
      if (queue_live[entry] && !queue_tag[entry][2] && queue_tag[entry][0]) begin
        queue_last = queue_last + 1'b1;
      end
    end
    for (int entry = 1; entry < 4; entry++) begin
      if (queue_live[entry] && queue_tag[entry][2] && !queue_tag[entry - 1][2]) begin
        queue_ordered = 1'b0;
      end
    end
    queue_newest = u_original.tag_fifo[u_original.tag_write - 2'd1];
  end

  // count the last-epoch reads the run still owes the power sum
  logic       in_sum;
  logic       held_table;
  logic       held_last;
  logic [7:0] taps_to_issue;
  logic [7:0] last_pending;
  logic       nothing_in_flight;
  logic       newest_is_last;

  assign in_sum = u_original.state == SUM_STATE;
  assign held_table = u_original.request_held & u_original.request_tag[2];
  assign held_last = u_original.request_held & ~u_original.request_tag[2] & u_original.request_tag[0];

  assign taps_to_issue = u_original.issue_table ? 8'(NUM_TAPS) :
                         u_original.issue_sum ? 8'(NUM_TAPS) - 8'(u_original.issue_tap) : 8'd0;

  assign last_pending = taps_to_issue +
                        8'(held_last) +
                        8'(queue_last) +
                        8'(u_original.word_valid & u_original.word_last) +
                        8'(u_original.square_valid & u_original.square_last) +
                        8'(u_original.power_full);

  assign nothing_in_flight = !u_original.issue_table &&
                             !u_original.issue_sum &&
                             !u_original.request_held &&
                             u_original.tag_count == '0 &&
                             !u_original.word_valid &&
                             !u_original.square_valid &&
                             !u_original.power_full;

  // find whether the newest read in flight is a last-epoch history read
  always_comb begin
    if (u_original.request_held) begin
      newest_is_last = held_last;
    end else if (u_original.tag_count != '0) begin
      newest_is_last = !queue_newest[2] && queue_newest[0];
    end else if (u_original.word_valid) begin
      newest_is_last = u_original.word_last;
    end else if (u_original.square_valid) begin
      newest_is_last = u_original.square_last;
    end else begin
      newest_is_last = 1'b1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (state_equal);
      assume (`SAME(table_entry));
    end

    // outputs
    assert (original_mem_req == mutant_mem_req);
    assert (original_mem_sel == mutant_mem_sel);
    assert (original_mem_addr == mutant_mem_addr);
    assert (original_busy == mutant_busy);
    assert (original_rx_valid_run == mutant_rx_valid_run);
    assert (original_lb_valid_run == mutant_lb_valid_run);
    assert (original_meas_valid == mutant_meas_valid);
    assert (original_meas_none == mutant_meas_none);
    assert (original_meas_channel == mutant_meas_channel);
    assert (original_meas_value == mutant_meas_value);
    assert (original_meas_raw == mutant_meas_raw);
    assert (original_meas_peak == mutant_meas_peak);
    assert (original_meas_power == mutant_meas_power);
    assert (original_meas_epoch == mutant_meas_epoch);

    // invariants, which hold from the first clock edge on
    if (!first_cycle) begin
      // copies
      assert (state_equal);
      assert (u_mutant.table_entry == u_original.table_entry + history_returns);
      assert (history_returned || history_returns == '0);

      // read queue against the controller's pipeline
      assert (u_original.tag_count == 3'(read_stage[0]) + 3'(read_stage[1]) + 3'(read_stage[2]));
      assert (2'(u_original.tag_write - u_original.tag_read) == u_original.tag_count[1:0]);

      // table reads ahead of every history read
      assert (!(u_original.issue_table && u_original.issue_sum));
      assert (queue_ordered);
      assert (!u_original.issue_table || !u_original.request_held || held_table);
      assert (!u_original.issue_table || u_original.tag_count == '0 || (queue_tag[u_original.tag_count[1:0] - 2'd1][2]));
      assert (!held_table || !queue_live[0] || queue_tag[u_original.tag_count[1:0] - 2'd1][2]);
      assert (!history_returned || (!u_original.issue_table && !held_table && !queue_has_table));

      // every read of a run returns before the run leaves SUM
      assert (!u_original.issue_table || u_original.issue_tap == '0);
      assert (!u_original.issue_sum || 8'(u_original.issue_tap) < 8'(NUM_TAPS));
      assert (in_sum || (nothing_in_flight && !u_original.sum_done));
      assert (!in_sum || !u_original.sum_done || (nothing_in_flight && last_pending == '0));
      assert (!in_sum || u_original.sum_done || (8'(u_original.peak_tap) + last_pending == 8'(NUM_TAPS) && 8'(u_original.peak_tap) < 8'(NUM_TAPS)));
      assert (!in_sum || u_original.issue_table || u_original.issue_sum || newest_is_last);
    end
  end

  // reach the measurement of a whole run
  always_comb begin
    cover (!first_cycle && u_original.meas_valid);
  end

  `undef SAME

endmodule
