// Upper gate capture testbench
`timescale 1ns / 1ps

module capture_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;

  // ports
  logic clock = 0;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [31:0] hrdata;
  wire lb_adc_en;
  wire mod_epoch;
  wire mod_chip;
  wire hreadyout;
  wire hresp;
  wire irq;

  // One generator drives every clock, as in scan shift, so a capture clocks every domain once.
  twtt dut (
    .rx_fclk(clock), .rx_rst_n(1'b1), .rx_i(10'd0), .rx_q(10'd0), .rx_ovr(1'b0),
    .lb_fclk(clock), .lb_rst_n(1'b1), .lb_i(10'd0), .lb_q(10'd0), .lb_ovr(1'b0),
    .lb_adc_en(lb_adc_en), .mod_epoch(mod_epoch), .mod_chip(mod_chip), .pps_in(1'b0),
    .hclk(clock), .hresetn(1'b1), .hsel(1'b0), .haddr(16'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd0), .hready(1'b1), .hwdata(32'd0), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq), .core_clk(clock), .core_rst_n(1'b1),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  `include "capture_faults.svh"

  logic pattern_bits [PATTERNS * CHAINS * SHIFTS];
  logic [SHIFTS-1:0] reference [PATTERNS][CHAINS];
  logic [SHIFTS-1:0] captured [CHAINS];
  int length [CHAINS];
  int errors = 0;
  int first_gate = 0;
  int last_gate = 0;

  // Load one pattern, check what it sets up, give one capture clock and shift the result out.
  task automatic capture(input int pattern, input bit check_setup);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bits[(pattern * CHAINS + chain) * SHIFTS + cycle];
      end
    end

    @(negedge clock);
    scan_en = 0;
    scan_in = '0;
    #1;
    if (check_setup) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_enable(gate) !== PATTERN_ENABLE[pattern]) begin
          $display("ERROR: pattern %0d loads enable %b on %s, not %b", pattern, gate_enable(gate),
                   gate_names[gate], PATTERN_ENABLE[pattern]);
          errors++;
        end
        if (gate_moves(gate) == 0) begin
          $display("ERROR: pattern %0d leaves every flop behind %s at its next value", pattern, gate_names[gate]);
          errors++;
        end
      end
    end

    // The capture edge comes at the next rising edge. scan_en rises again while the clock is low.
    @(negedge clock);
    scan_en = 1;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      if (cycle > 0) @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = cycle < length[chain] ? scan_out[chain] : 1'b0;
      end
    end
  endtask

  // count the flops whose captured state differs from the reference
  function automatic int changed(input int pattern);
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        if (captured[chain][cycle] !== reference[pattern][chain][cycle]) count++;
      end
    end
    return count;
  endfunction

  function automatic int unknown(input int pattern);
    int count = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < length[chain]; cycle++) begin
        if ($isunknown(reference[pattern][chain][cycle])) count++;
      end
    end
    return count;
  endfunction

  // end a run that hangs
  initial begin
    #(PERIOD * (SHIFTS + 4) * PATTERNS * (4 * GATES + 4) + PERIOD * 4 * SHIFTS);
    $display("ERROR: time-out");
    $display("CAPTURE FAIL: the run did not finish");
    $finish;
  end

  initial begin
    int detected = 0;
    int undetected = 0;
    int gates = GATES;

    // read the gates of this run and the lengths that the flow reported
    void'($value$plusargs("first_gate=%d", first_gate));
    void'($value$plusargs("gates=%d", gates));
    last_gate = first_gate + gates - 1 < GATES ? first_gate + gates - 1 : GATES - 1;
    if (first_gate < 0 || first_gate >= GATES || gates <= 0) begin
      $display("ERROR: %0d gates from gate %0d asked for, of %0d", gates, first_gate, GATES);
      errors++;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("chain%0d=%%d", chain);
      length[chain] = 0;
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        $display("ERROR: no length given for chain %0d (+chain%0d=N)", chain, chain);
        errors++;
      end else if (length[chain] != TRACED_LENGTH[chain]) begin
        $display("ERROR: chain %0d has %0d flops in the netlist, %0d in the placement log",
                 chain, TRACED_LENGTH[chain], length[chain]);
        errors++;
      end
    end
    $readmemb("capture_patterns.mem", pattern_bits);

    // Hold every macro deselected. Their contents would otherwise change with the data that passes
    // the write ports in shift, so their read registers would capture differently from run to run.
    hold_macros();
    if (errors != 0) begin
      $display("CAPTURE FAIL: setup");
      $finish;
    end
    $display("capture: %0d chains, longest %0d flops, %0d patterns, gates %0d to %0d of %0d",
             CHAINS, SHIFTS, PATTERNS, first_gate, last_gate, GATES);

    // Flush the chains, then time a marker through each of them.
    scan_in = '0;
    repeat (SHIFTS + 8) @(negedge clock);
    begin
      logic [CHAINS-1:0] flushed;
      int arrival [CHAINS];
      flushed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) arrival[chain] = -1;
      for (int cycle = 0; cycle < SHIFTS + 8; cycle++) begin
        scan_in = cycle == 0 ? '1 : '0;
        @(posedge clock);
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== flushed[chain] && arrival[chain] < 0) arrival[chain] = cycle + 1;
        end
        @(negedge clock);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("capture: chain %0d, marker after %0d shifts, %0d flops expected", chain, arrival[chain], length[chain]);
        if ($isunknown(flushed[chain]) || arrival[chain] != length[chain]) begin
          $display("ERROR: chain %0d shifts %0d flops, not %0d", chain, arrival[chain], length[chain]);
          errors++;
        end
      end
    end
    if (errors != 0) begin
      $display("CAPTURE FAIL: a chain length does not match");
      $finish;
    end

    // fault-free captures
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern, 1);
      reference[pattern] = captured;
      $display("capture: fault-free pattern %0d captured, %0d flops unknown", pattern, unknown(pattern));
    end
    if (errors != 0) begin
      $display("CAPTURE FAIL: the patterns do not activate every fault");
      $finish;
    end

    // Run each fault under the patterns that set its enable the other way, the only ones that
    // can show it.
    for (int gate = first_gate; gate <= last_gate; gate++) begin
      for (int stuck = 0; stuck < 2; stuck++) begin
        int flops;
        flops = 0;
        force_gate(gate, 1'(stuck));
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          if (PATTERN_ENABLE[pattern] != 1'(stuck)) begin
            capture(pattern, 0);
            flops += changed(pattern);
          end
        end
        release_gate(gate);
        if (flops > 0) detected++;
        else undetected++;
        $display("capture: fault %0d %s/GATE stuck-at-%0d, %0d captured flops changed, %s",
                 2 * gate + stuck, gate_names[gate], stuck, flops, flops > 0 ? "detected" : "undetected");
        $fflush();
      end
    end

    // Repeat the fault-free captures, which must give the same state.
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      capture(pattern, 1);
      if (changed(pattern) != 0) begin
        $display("ERROR: fault-free pattern %0d captured %0d flops differently the second time", pattern, changed(pattern));
        errors++;
      end
    end

    // totals of this run
    $display("capture: gates %0d to %0d, %0d faults, %0d detected, %0d undetected",
             first_gate, last_gate, detected + undetected, detected, undetected);
    if (errors != 0) begin
      $display("CAPTURE FAIL: %0d errors", errors);
    end else begin
      $display("CAPTURE DONE");
    end
    $finish;
  end

endmodule
