diff -ru a/rtl/epoch_timer.sv b/rtl/epoch_timer.sv
--- a/rtl/epoch_timer.sv
+++ b/rtl/epoch_timer.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        gate_rst_n,
   input  logic        sync_rst_n,
   input  logic        scan_mode,
   input  logic        cfg_rx_en,
@@ -102,18 +103,27 @@
     .gclk      (event_clk)
   );
 
+  // The counter, the strobes and the PPS edge registers feed the gates' enables, so they take the
+  // gate reset, which is asserted on a clock edge. mod_chip and mod_epoch keep the asynchronous
+  // reset and fall at once.
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
+      cycle_low <= '0;
+    end else begin
+      cycle_low <= cycle_next[1:0];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cycle_low <= '0;
       mod_chip <= 1'b0;
     end else begin
-      cycle_low <= cycle_next[1:0];
       mod_chip <= cycle_next[1:0] == 2'b00;
     end
   end
 
-  always_ff @(posedge count_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge count_clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       cycle_high <= '0;
     end else begin
       cycle_high <= cycle_next[12:2];
@@ -121,23 +131,29 @@
   end
 
   // mark the epoch start and end
-  always_ff @(posedge event_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge event_clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       started <= 1'b0;
       epoch_start <= 1'b0;
       epoch_end <= 1'b0;
-      mod_epoch <= 1'b0;
     end else begin
       started <= 1'b1;
       epoch_start <= start_next;
       epoch_end <= end_next;
+    end
+  end
+
+  always_ff @(posedge event_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mod_epoch <= 1'b0;
+    end else begin
       mod_epoch <= start_next;
     end
   end
 
   // count epochs
   // The event registers take the synchronous core reset. The strobes, the
-  // cycle counter and lb_adc_en keep the asynchronous reset.
+  // cycle counter and lb_adc_en take the gate reset.
   always_ff @(posedge event_clk) begin
     if (!sync_rst_n) begin
       epoch_count <= '0;
@@ -223,8 +239,8 @@
   // reach the buffers' write-side resets through logic, and Verilator, which
   // runs the sign-off bench, missed that reset edge when either came from a
   // gated clock.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       lb_adc_en <= 1'b0;
     end else if (lb_adc_en) begin
       if (epoch_end && !ahead) begin
@@ -250,16 +266,16 @@
   // The edge detector resets high so that a pulse already high at reset release is not taken for an edge.
   assign pps_edge = pps_sample & ~pps_prev;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       pps_sample <= 1'b1;
     end else begin
       pps_sample <= pps_in;
     end
   end
 
-  always_ff @(posedge event_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge event_clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       pps_prev <= 1'b1;
       pps_event <= 1'b0;
     end else begin
diff -ru a/rtl/kalman.sv b/rtl/kalman.sv
--- a/rtl/kalman.sv
+++ b/rtl/kalman.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        gate_rst_n,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        scan_mode,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -615,15 +616,23 @@
     endcase
   end
 
+  // The phase, the sweep flag and the reject strobe reach the ranging gate's enable through
+  // solution and reject, so they take the gate reset, which is asserted on a clock edge.
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
+      phase <= PHASE_IDLE;
+    end else if (advance) begin
+      phase <= next_phase;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      phase <= PHASE_IDLE;
       step <= '0;
       index <= '0;
       count <= '0;
       partner_kind <= 1'b0;
     end else if (advance) begin
-      phase <= next_phase;
       step <= next_step;
       index <= next_index;
       count <= next_count;
@@ -662,15 +671,22 @@
   // Rotate the ring once round from the start of every run, beside the other phases, so that the
   // age check reaches every entry. The prediction write, the search and the end of the run wait
   // for it. After a gap of 2,048 epochs or more the ring is cleared instead.
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
+      sweeping <= 1'b0;
+    end else if (start) begin
+      sweeping <= 1'b1;
+    end else if (sweeping) begin
+      sweeping <= (sweep_count != 5'd31);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      sweeping <= 1'b0;
       sweep_count <= '0;
     end else if (start) begin
-      sweeping <= 1'b1;
       sweep_count <= '0;
     end else if (sweeping) begin
-      sweeping <= (sweep_count != 5'd31);
       sweep_count <= sweep_count + 5'd1;
     end
   end
@@ -1025,8 +1041,8 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge gate_rst_n) begin
+    if (!gate_rst_n) begin
       reject <= 1'b0;
     end else if (reject_event || reject) begin
       reject <= reject_event;
diff -ru a/rtl/twtt.sv b/rtl/twtt.sv
--- a/rtl/twtt.sv
+++ b/rtl/twtt.sv
@@ -53,6 +53,8 @@
   // core resets
   logic core_arst_n;
   logic core_srst_n;
+  logic core_gate_rst_n;
+  logic lb_adc_request;
 
   // captured words
   logic [WORD_BITS-1:0] rx_cap_word;
@@ -232,15 +234,21 @@
     core_srst_n <= core_arst_n;
   end
 
+  // assert the gate reset on the next clock edge and release it with the core reset
+  // The registers behind the clock gates' enables take it, so that no enable changes between
+  // clock edges when core_rst_n falls. In scan it passes the raw reset, as core_arst_n does,
+  // because core_srst_n shifts chain data there.
+  assign core_gate_rst_n = core_arst_n | (core_srst_n & ~scan_mode);
+
   // gate the ranging units' clock while ranging is idle
   // The front end, history controller, discriminator, filter and the buffers'
   // read sides stop in idle epochs. The correlator keeps the free clock,
   // because its own group gates already stop it.
-  assign ranging_on = cfg_rx_en | cfg_cal_en | lb_adc_en;
+  assign ranging_on = cfg_rx_en | cfg_cal_en | lb_adc_request;
 
   ranging_clock u_ranging_clock (
     .clk           (core_clk),
-    .rst_n         (core_arst_n),
+    .rst_n         (core_gate_rst_n),
     .sync_rst_n    (core_srst_n),
     .ranging_on    (ranging_on),
     .epoch_start   (epoch_start),
@@ -318,6 +326,7 @@
   epoch_timer u_epoch (
     .clk            (core_clk),
     .rst_n          (core_arst_n),
+    .gate_rst_n     (core_gate_rst_n),
     .sync_rst_n     (core_srst_n),
     .scan_mode      (scan_mode),
     .cfg_rx_en      (cfg_rx_en),
@@ -332,7 +341,7 @@
     .epoch_count    (epoch_count),
     .rx_buf_enable  (rx_buf_enable),
     .lb_buf_enable  (lb_buf_enable),
-    .lb_adc_en      (lb_adc_en),
+    .lb_adc_en      (lb_adc_request),
     .mod_epoch      (mod_epoch),
     .mod_chip       (mod_chip),
     .pps_event      (pps_event),
@@ -340,6 +349,9 @@
     .pps_cycle      (pps_cycle)
   );
 
+  // drop the loopback request at the pin as soon as core reset is asserted
+  assign lb_adc_en = lb_adc_request & core_arst_n;
+
   // wipe off carrier and generate replicas
   front_end #(
     .NUM_TAPS (NUM_TAPS)
@@ -488,6 +500,7 @@
   kalman u_kalman (
     .clk            (ranging_clk),
     .rst_n          (core_arst_n),
+    .gate_rst_n     (core_gate_rst_n),
     .scan_mode      (scan_mode),
     .epoch_count    (epoch_count),
     .kf_en          (kf_en),
