diff --git a/rtl/corr_bank.sv b/rtl/corr_bank.sv
index 3f6b72d..e5b2a69 100644
--- a/rtl/corr_bank.sv
+++ b/rtl/corr_bank.sv
@@ -7,6 +7,7 @@ module corr_bank
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_mode,
+  input  logic                   scan_en,
   input  logic [SAMPLE_BITS-1:0] sample_i,
   input  logic [SAMPLE_BITS-1:0] sample_q,
   input  logic                   sample_first,
@@ -41,6 +42,7 @@ module corr_bank
       .clk          (clk),
       .rst_n        (rst_n),
       .scan_mode    (scan_mode),
+      .scan_en      (scan_en),
       .sample_i     (sample_i),
       .sample_q     (sample_q),
       .sample_first (sample_first),
diff --git a/rtl/corr_group.sv b/rtl/corr_group.sv
index 43e1491..539ccb1 100644
--- a/rtl/corr_group.sv
+++ b/rtl/corr_group.sv
@@ -7,6 +7,7 @@ module corr_group
   input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_mode,
+  input  logic                   scan_en,
   input  logic [SAMPLE_BITS-1:0] sample_i,
   input  logic [SAMPLE_BITS-1:0] sample_q,
   input  logic                   sample_first,
@@ -84,7 +85,7 @@ module corr_group
     corr_tap u_tap (
       .clk_active (clk_active),
       .clk_idle   (clk_idle),
-      .scan_mode  (scan_mode),
+      .scan_en    (scan_en),
       .sample_i   (group_i),
       .sample_q   (group_q),
       .chip       (group_chips[k]),
diff --git a/rtl/corr_tap.sv b/rtl/corr_tap.sv
index 5066790..e925acc 100644
--- a/rtl/corr_tap.sv
+++ b/rtl/corr_tap.sv
@@ -4,7 +4,7 @@ module corr_tap
 (
   input  logic                   clk_active,
   input  logic                   clk_idle,
-  input  logic                   scan_mode,
+  input  logic                   scan_en,
   input  logic [SAMPLE_BITS-1:0] sample_i,
   input  logic [SAMPLE_BITS-1:0] sample_q,
   input  logic                   chip,
@@ -74,17 +74,19 @@ module corr_tap
   assign move_i = first | (carry_i ^ sign_i);
   assign move_q = first | (carry_q ^ sign_q);
 
+  // Open the upper gates on scan_en, as the inferred gates are, so that their enables act in
+  // capture cycles and faults in the enable logic can be detected.
   clock_gate u_gate_high_i (
     .clk       (clk_active),
     .enable    (move_i),
-    .scan_mode (scan_mode),
+    .scan_mode (scan_en),
     .gclk      (clk_high_i)
   );
 
   clock_gate u_gate_high_q (
     .clk       (clk_active),
     .enable    (move_q),
-    .scan_mode (scan_mode),
+    .scan_mode (scan_en),
     .gclk      (clk_high_q)
   );
 
diff --git a/rtl/twtt.sv b/rtl/twtt.sv
index 94f7726..e84b45b 100644
--- a/rtl/twtt.sv
+++ b/rtl/twtt.sv
@@ -385,6 +385,7 @@ module twtt
     .clk          (core_clk),
     .rst_n        (core_srst_n),
     .scan_mode    (scan_mode),
+    .scan_en      (scan_en),
     .sample_i     (sample_i),
     .sample_q     (sample_q),
     .sample_first (sample_first),
