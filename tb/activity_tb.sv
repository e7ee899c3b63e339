// Workload activity dump
`timescale 1ns / 1ps

module activity_tb;

  twtt_tb bench ();

  string file;
  real from_ns;
  real to_ns;

  // Dump the design over one window of the run and end the run there. The testbench writes no
  // files of its own, so the dump is made here around it.
  initial begin
    if (!$value$plusargs("activity_file=%s", file) || !$value$plusargs("activity_from_ns=%f", from_ns)
        || !$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("ERROR: activity needs +activity_file=F +activity_from_ns=T +activity_to_ns=T");
      $display("ACTIVITY FAIL");
      $finish;
    end
    #(from_ns);
    $display("[%0t] activity: dumping %s until %0.0f ns", $realtime, file, to_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("[%0t] activity: window ends", $realtime);
    $display("ACTIVITY DONE");
    $finish;
  end

endmodule
