// SRAM select hold probe
`timescale 1ns / 1ps

// Follow one macro's latched port 0 select and its clock, once a core_clk cycle. A held cycle is a
// whole core cycle in which the macro keeps a selected port latched and its clock does not rise.
module review_sram_watch #(
  parameter string NAME = "macro",
  parameter int LIMIT = 1
) (
  input logic core_clk,
  input logic clk0,
  input logic selected_n
);

  int held = 0;
  int longest = 0;
  int stretches = 0;
  int edges = 0;
  bit rose = 0;

  always @(posedge clk0) begin
    rose = 1;
    edges++;
  end

  // sample away from both clocks' rising edges
  always @(negedge core_clk) begin
    if (selected_n === 1'b0 && !rose) begin
      held++;
      if (held == LIMIT + 1) begin
        stretches++;
        if (stretches <= 3) $display("[%0t] sram hold: %s keeps its select latched with its clock stopped", $realtime, NAME);
      end
    end else begin
      held = 0;
    end
    if (held > longest) longest = held;
    rose = 0;
  end

  final begin
    $display("sram hold: %s, %0d clock edges, longest held select %0d cycles, %0d stretches over %0d",
             NAME, edges, longest, stretches, LIMIT);
  end

endmodule

module review_sram_hold_tb;

  localparam int LIMIT = 1;

  twtt_tb bench ();

  // The macro's model keeps the select it latched in csb0_reg, which the bench cannot see at its ports.
  review_sram_watch #(.NAME("rx0"), .LIMIT(LIMIT)) u_rx0 (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_hist_rx0.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_hist_rx0.u_sram.csb0_reg)
  );

  review_sram_watch #(.NAME("rx1"), .LIMIT(LIMIT)) u_rx1 (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_hist_rx1.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_hist_rx1.u_sram.csb0_reg)
  );

  review_sram_watch #(.NAME("lb0"), .LIMIT(LIMIT)) u_lb0 (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_hist_lb0.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_hist_lb0.u_sram.csb0_reg)
  );

  review_sram_watch #(.NAME("lb1"), .LIMIT(LIMIT)) u_lb1 (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_hist_lb1.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_hist_lb1.u_sram.csb0_reg)
  );

  review_sram_watch #(.NAME("tab_tx"), .LIMIT(LIMIT)) u_tab_tx (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_tab_tx.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_tab_tx.u_sram.csb0_reg)
  );

  review_sram_watch #(.NAME("tab_rx"), .LIMIT(LIMIT)) u_tab_rx (
    .core_clk (bench.core_clk),
    .clk0 (bench.dut.u_hist.u_tab_rx.u_sram.clk0),
    .selected_n (bench.dut.u_hist.u_tab_rx.u_sram.csb0_reg)
  );

  // judge after every watcher has reported
  final begin
    int total;
    total = u_rx0.stretches + u_rx1.stretches + u_lb0.stretches + u_lb1.stretches
          + u_tab_tx.stretches + u_tab_rx.stretches;
    if (u_rx0.edges + u_rx1.edges + u_lb0.edges + u_lb1.edges + u_tab_tx.edges + u_tab_rx.edges == 0) begin
      $error("no macro clock edge seen");
      $display("SRAM HOLD FAIL: no macro clock edge seen");
    end else if (total > 0) begin
      $error("%0d stretches in which a macro kept a select latched with its clock stopped", total);
      $display("SRAM HOLD FAIL: %0d stretches in which a macro kept a select latched with its clock stopped", total);
    end else begin
      $display("SRAM HOLD PASS: every macro was deselected within %0d cycle of its last access", LIMIT);
    end
  end

endmodule
