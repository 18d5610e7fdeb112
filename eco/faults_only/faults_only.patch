diff --git a/rtl/nozzle_sensor.sv b/rtl/nozzle_sensor.sv
index 2ee0362..88907ea 100644
--- a/rtl/nozzle_sensor.sv
+++ b/rtl/nozzle_sensor.sv
@@ -115,6 +115,7 @@ module nozzle_sensor #(
   logic [3:0] mult_s;
   logic [15:0] score_floor;
   logic        baseline_hold;
+  logic        faults_only;
 
   // Register crossing
   logic req_level;
@@ -278,6 +279,7 @@ module nozzle_sensor #(
     .scan_en(scan_en),
     .queue_reserve(queue_reserve),
     .queue_room(queue_room),
+    .faults_only(faults_only),
     .push(push),
     .push_nozzle(push_nozzle),
     .push_class(push_class),
@@ -322,6 +324,7 @@ module nozzle_sensor #(
     .mult_s(mult_s),
     .score_floor(score_floor),
     .baseline_hold(baseline_hold),
+    .faults_only(faults_only),
     .discard(discard)
   );
 
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 71dc357..07adf60 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -29,6 +29,7 @@ module register_file (
   output logic [3:0]  mult_s,
   output logic [15:0] score_floor,
   output logic        baseline_hold,
+  output logic        faults_only,
   input  logic        discard
 );
 
@@ -162,7 +163,7 @@ module register_file (
         default: read_value = {16'd0, discards};
       endcase
     end else if (hold_access) begin
-      read_value = {31'd0, baseline_hold};
+      read_value = {30'd0, faults_only, baseline_hold};
     end else if (baseline_access & baseline_high) begin
       read_value = latched_high;
     end
@@ -320,6 +321,26 @@ module register_file (
     end
   end
 
+  // Write the filter bit
+  // It has a gate of its own, on the hold bit's enable, so that the change
+  // can take a spare gate and flop as they stand.
+  logic faults_clk;
+
+  clock_gate faults_gate (
+    .clk(clk),
+    .enable(hold_enable),
+    .test_enable(scan_en),
+    .gated_clk(faults_clk)
+  );
+
+  always_ff @(posedge faults_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      faults_only <= 1'b0;
+    end else begin
+      faults_only <= access_wdata[1];
+    end
+  end
+
   // Count discards
   // A write clears the counter and wins over a discard in the same cycle.
   logic discards_clear;
diff --git a/rtl/result_queue.sv b/rtl/result_queue.sv
index 7bca147..2651635 100644
--- a/rtl/result_queue.sv
+++ b/rtl/result_queue.sv
@@ -9,6 +9,9 @@ module result_queue (
   input  logic queue_reserve,
   output logic queue_room,
 
+  // Healthy results dropped while set
+  input  logic faults_only,
+
   // Results from the classifier
   input  logic push,
   input  logic [9:0] push_nozzle,
@@ -41,6 +44,8 @@ module result_queue (
   logic [2:0] claimed;
 
   logic taken;
+  logic dropped;
+  logic kept;
   logic advance;
   logic stored_any;
   logic load_output;
@@ -50,16 +55,21 @@ module result_queue (
 
   assign pushed = {push_nozzle, push_class, push_frequency, push_decay, push_score};
 
+  // Drop healthy results while the filter is set
+  assign dropped = push & faults_only & (push_class == 2'd0);
+  assign kept = push & ~dropped;
+
   // Count held and reserved results
+  // A dropped result gives back its reservation at once.
   assign taken = res_valid & res_ready;
   assign queue_room = claimed < 3'd4;
 
   // Refill the output register whenever it is empty or taken
   assign advance = ~res_valid | res_ready;
   assign stored_any = stored != 2'd0;
-  assign load_output = advance & (stored_any | push);
+  assign load_output = advance & (stored_any | kept);
   assign pop_store = advance & stored_any;
-  assign store_push = push & ~(advance & ~stored_any);
+  assign store_push = kept & ~(advance & ~stored_any);
   assign output_next = stored_any ? stored_head : pushed;
 
   // Select the oldest stored result; the pointer never reaches 3
@@ -80,7 +90,7 @@ module result_queue (
       claimed <= 3'd0;
     end else begin
       if (advance) begin
-        res_valid <= stored_any | push;
+        res_valid <= stored_any | kept;
       end
 
       if (store_push) begin
@@ -92,7 +102,7 @@ module result_queue (
       end
 
       stored <= stored + 2'(store_push) - 2'(pop_store);
-      claimed <= claimed + 3'(queue_reserve) - 3'(taken);
+      claimed <= claimed + 3'(queue_reserve) - 3'(taken) - 3'(dropped);
     end
   end
 
