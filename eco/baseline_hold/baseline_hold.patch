diff --git a/rtl/classifier.sv b/rtl/classifier.sv
index 92e930f..36ad0cc 100644
--- a/rtl/classifier.sv
+++ b/rtl/classifier.sv
@@ -16,6 +16,7 @@ module classifier (
   input  logic [3:0]         mult_d,
   input  logic [3:0]         mult_s,
   input  logic [15:0]        score_floor,
+  input  logic               baseline_hold,
   input  logic               base_req,
   input  logic               base_write,
   input  logic [9:0]         base_nozzle,
@@ -265,6 +266,8 @@ module classifier (
   end
 
   // Advance the valid bits
+  // decide_healthy enables the baseline update, so it is low for a record
+  // that is decided while the baselines are held.
   logic decide_healthy;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -385,7 +388,7 @@ module classifier (
     end else begin
       decide_class <= 2'd0;
     end
-    decide_healthy <= ~below_floor & ~bubble & ~clog;
+    decide_healthy <= ~below_floor & ~bubble & ~clog & ~baseline_hold;
     frequency_mean_step <= 11'(rounded_step(frequency_delta_wide, frequency_shift));
     decay_mean_step <= 9'(rounded_step(decay_delta_wide, decay_shift));
     score_mean_step <= 15'(rounded_step(score_delta_wide, score_shift));
diff --git a/rtl/nozzle_sensor.sv b/rtl/nozzle_sensor.sv
index ec6898d..2ee0362 100644
--- a/rtl/nozzle_sensor.sv
+++ b/rtl/nozzle_sensor.sv
@@ -114,6 +114,7 @@ module nozzle_sensor #(
   logic [3:0] mult_d;
   logic [3:0] mult_s;
   logic [15:0] score_floor;
+  logic        baseline_hold;
 
   // Register crossing
   logic req_level;
@@ -256,6 +257,7 @@ module nozzle_sensor #(
     .mult_d(mult_d),
     .mult_s(mult_s),
     .score_floor(score_floor),
+    .baseline_hold(baseline_hold),
     .base_req(base_req),
     .base_write(base_write),
     .base_nozzle(base_nozzle),
@@ -319,6 +321,7 @@ module nozzle_sensor #(
     .mult_d(mult_d),
     .mult_s(mult_s),
     .score_floor(score_floor),
+    .baseline_hold(baseline_hold),
     .discard(discard)
   );
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index b70ef95..71dc357 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -28,6 +28,7 @@ module register_file (
   output logic [3:0]  mult_d,
   output logic [3:0]  mult_s,
   output logic [15:0] score_floor,
+  output logic        baseline_hold,
   input  logic        discard
 );
 
@@ -52,6 +53,7 @@ module register_file (
   logic        access_clk;
   logic        decoding;
   logic        control_access;
+  logic        hold_access;
   logic        template_access;
   logic        baseline_access;
   logic        baseline_high;
@@ -93,6 +95,7 @@ module register_file (
   // Decode the address
   assign decoding = state == DECODE;
   assign control_access = access_addr[15:2] == 14'd0;
+  assign hold_access = access_addr == 16'h0004;
   assign template_access = access_addr[15:12] == 4'h1;
   assign baseline_access = access_addr[15:11] == 5'b00100;
   assign baseline_high = access_addr[0];
@@ -158,6 +161,8 @@ module register_file (
         2'd2: read_value = {16'd0, score_floor};
         default: read_value = {16'd0, discards};
       endcase
+    end else if (hold_access) begin
+      read_value = {31'd0, baseline_hold};
     end else if (baseline_access & baseline_high) begin
       read_value = latched_high;
     end
@@ -292,6 +297,29 @@ module register_file (
     end
   end
 
+  // Write the hold bit
+  logic hold_write;
+  logic hold_enable;
+  logic hold_clk;
+
+  assign hold_write = decoding & hold_access & access_write;
+  assign hold_enable = resetting | hold_write;
+
+  clock_gate hold_gate (
+    .clk(clk),
+    .enable(hold_enable),
+    .test_enable(scan_en),
+    .gated_clk(hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      baseline_hold <= 1'b0;
+    end else begin
+      baseline_hold <= access_wdata[0];
+    end
+  end
+
   // Count discards
   // A write clears the counter and wins over a discard in the same cycle.
   logic discards_clear;
