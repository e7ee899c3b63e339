// SRAM clock edge dump
`timescale 1ns / 1ps

module sram_edges_tb;

  twtt_tb bench ();

  string file;

  // Dump only the epoch strobe, each macro's clock and chip selects, and its wrapper's clock and
  // reset, over the whole run. The testbench writes no files of its own, so the dump is made here
  // around it.
  initial begin
    if (!$value$plusargs("edges_file=%s", file)) begin
      $display("ERROR: sram_edges_tb needs +edges_file=F");
      $display("SRAM EDGES FAIL");
      $finish;
    end
    $display("[%0t] sram edges: dumping the macro and wrapper clocks and the chip selects to %s", $realtime, file);
    $dumpfile(file);
    $dumpvars(0, bench.dut.mod_epoch);
    $dumpvars(0, bench.dut.u_hist.u_hist_rx0.u_sram.clk0, bench.dut.u_hist.u_hist_rx0.u_sram.csb0,
              bench.dut.u_hist.u_hist_rx0.u_sram.clk1, bench.dut.u_hist.u_hist_rx0.u_sram.csb1,
              bench.dut.u_hist.u_hist_rx0.clk, bench.dut.u_hist.u_hist_rx0.rst_n);
    $dumpvars(0, bench.dut.u_hist.u_hist_rx1.u_sram.clk0, bench.dut.u_hist.u_hist_rx1.u_sram.csb0,
              bench.dut.u_hist.u_hist_rx1.u_sram.clk1, bench.dut.u_hist.u_hist_rx1.u_sram.csb1,
              bench.dut.u_hist.u_hist_rx1.clk, bench.dut.u_hist.u_hist_rx1.rst_n);
    $dumpvars(0, bench.dut.u_hist.u_hist_lb0.u_sram.clk0, bench.dut.u_hist.u_hist_lb0.u_sram.csb0,
              bench.dut.u_hist.u_hist_lb0.u_sram.clk1, bench.dut.u_hist.u_hist_lb0.u_sram.csb1,
              bench.dut.u_hist.u_hist_lb0.clk, bench.dut.u_hist.u_hist_lb0.rst_n);
    $dumpvars(0, bench.dut.u_hist.u_hist_lb1.u_sram.clk0, bench.dut.u_hist.u_hist_lb1.u_sram.csb0,
              bench.dut.u_hist.u_hist_lb1.u_sram.clk1, bench.dut.u_hist.u_hist_lb1.u_sram.csb1,
              bench.dut.u_hist.u_hist_lb1.clk, bench.dut.u_hist.u_hist_lb1.rst_n);
    $dumpvars(0, bench.dut.u_hist.u_tab_tx.u_sram.clk0, bench.dut.u_hist.u_tab_tx.u_sram.csb0,
              bench.dut.u_hist.u_tab_tx.u_sram.clk1, bench.dut.u_hist.u_tab_tx.u_sram.csb1,
              bench.dut.u_hist.u_tab_tx.clk, bench.dut.u_hist.u_tab_tx.rst_n);
    $dumpvars(0, bench.dut.u_hist.u_tab_rx.u_sram.clk0, bench.dut.u_hist.u_tab_rx.u_sram.csb0,
              bench.dut.u_hist.u_tab_rx.u_sram.clk1, bench.dut.u_hist.u_tab_rx.u_sram.csb1,
              bench.dut.u_hist.u_tab_rx.clk, bench.dut.u_hist.u_tab_rx.rst_n);
  end

  final begin
    $dumpflush;
    $display("SRAM EDGES DONE");
  end

endmodule
