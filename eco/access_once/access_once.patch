diff --git a/design.json b/design.json
index 8844017..dc2991d 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=first_after_idle,idle +seed=8",
       "+test=reset_core +seed=9",
       "+test=reset_reg +seed=10",
-      "+test=reset_cross +seed=11",
+      "+test=reset_cross,reset_after_ack +seed=11",
       "+test=reset_both +seed=12",
       "+test=faults_only +seed=13"
     ]
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index 7db1092..1ba1554 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -91,12 +91,15 @@ module register_port (
   end
 
   // Run the handshake
-  // While the core is in reset the level stays up and done is ignored,
-  // so a pending access is performed again once the core is out of reset.
+  // While the core is in reset done is ignored and a pending level stays up,
+  // so an access not yet acknowledged is performed once the core is out of
+  // reset. An acknowledged access drops its level when the core's reset is
+  // seen, and reg_ack then stays up until reg_req falls, so that access is
+  // not performed again.
   assign request_start = request & ~req_level & ~reg_ack;
-  assign request_end = req_level & ~request;
+  assign request_end = req_level & (~request | (reg_ack & core_reset_seen));
   assign ack_rise = req_level & done_seen & ~reg_ack & ~core_reset_seen;
-  assign ack_fall = reg_ack & ~req_level & ~done_seen;
+  assign ack_fall = reg_ack & ~request & ~req_level & ~done_seen;
 
   always_ff @(posedge clk_reg or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/tb/nozzle_sensor_tb.sv b/tb/nozzle_sensor_tb.sv
index df546ed..80cf0f9 100644
--- a/tb/nozzle_sensor_tb.sv
+++ b/tb/nozzle_sensor_tb.sv
@@ -107,8 +107,6 @@ module nozzle_sensor_tb;
 
   // Register model
   bit [31:0] control_shadow [5];
-  bit [31:0] control_alternative [5];
-  bit control_uncertain [5];
   bit [31:0] staged_high = 0;
   bit staged_known = 0;
   bit [63:0] latched_word = 0;
@@ -529,6 +527,8 @@ module nozzle_sensor_tb;
   realtime ack_rise_times [$];
   realtime reg_zero = -1;
   int ack_cycles = 0;
+  int request_hold_edges = 0;
+  bit request_held = 0;
 
 
   function automatic bit [31:0] control_reset_value(int address);
@@ -544,10 +544,8 @@ module nozzle_sensor_tb;
   endfunction
 
   function automatic void reset_control_shadow();
-    foreach (control_shadow[a]) begin
+    foreach (control_shadow[a])
       control_shadow[a] = control_reset_value(a);
-      control_uncertain[a] = 0;
-    end
   endfunction
 
   function automatic bit [31:0] stored_control(int address, bit [31:0] data);
@@ -662,6 +660,14 @@ module nozzle_sensor_tb;
       read_data = reg_rdata;
       if (!write && $isunknown(reg_rdata))
         fail($sformatf("reg_rdata is unknown for a read of address %04h", address));
+      if (write && last_change != null)
+        last_change.acknowledged = 1;
+
+      // Keep reg_req high after reg_ack as a slow master may
+      repeat (request_hold_edges)
+        @(posedge clk_reg);
+      while (request_held && rst_reg_n && !reg_in_reset)
+        @(posedge clk_reg);
     end
     #(1.0);
     reg_req = 0;
@@ -750,6 +756,7 @@ module nozzle_sensor_tb;
     register_change change;
     bit [31:0] unused;
     bit reset_seen;
+    bit undone;
     int resets_before;
     change = null;
     if (control_address(address)) begin
@@ -776,14 +783,16 @@ module nozzle_sensor_tb;
     end
     if (status == ACCESS_DONE) begin
       reset_seen = core_resets != resets_before;
+      undone = core_in_reset || (reset_seen && ack_rise_time <= core_reset_exit_time);
+
+      // A write kept pending through a core reset is performed after it, so the board takes it in again
+      if (change != null && reset_seen && !undone && !board.pending(change))
+        board.write(change, traffic_idle());
+
+      // A core reset undoes a write acknowledged before it ended, and the write is not performed again
       if (control_address(address)) begin
-        if (core_in_reset || (reset_seen && ack_rise_time <= core_reset_exit_time)) begin
-          control_alternative[address] = control_reset_value(address);
-          control_uncertain[address] = 1;
-        end else begin
-          control_uncertain[address] = 0;
-        end
-        control_shadow[address] = stored_control(address, data);
+        if (!undone)
+          control_shadow[address] = stored_control(address, data);
       end else if (address == ADDRESS_DISCARDS) begin
         discards = 0;
       end else if (address >= ADDRESS_BASELINE && address < ADDRESS_BASELINE + 2 * NOZZLES && address % 2 == 1) begin
@@ -823,11 +832,7 @@ module nozzle_sensor_tb;
     good = data == 0;
     if (control_address(address)) begin
       expected = control_shadow[address];
-      good = data == expected || (control_uncertain[address] && data == control_alternative[address]);
-      if (good) begin
-        control_shadow[address] = data;
-        control_uncertain[address] = 0;
-      end
+      good = data == expected;
     end else if (address == ADDRESS_DISCARDS) begin
       expected = discards;
       good = data == expected;
diff --git a/tb/nozzle_sensor_tb_pkg.sv b/tb/nozzle_sensor_tb_pkg.sv
index 1d949f3..ca9acd3 100644
--- a/tb/nozzle_sensor_tb_pkg.sv
+++ b/tb/nozzle_sensor_tb_pkg.sv
@@ -486,6 +486,13 @@ package nozzle_sensor_tb_pkg;
       changes.push_back(change);
     endfunction
 
+    function bit pending(register_change change);
+      foreach (changes[c])
+        if (changes[c] == change)
+          return 1;
+      return 0;
+    endfunction
+
     // Every state reached by taking in the pending writes up to target
     function void branch(model_state base, int target);
       model_state current [$];
diff --git a/tb/nozzle_sensor_tb_runs.svh b/tb/nozzle_sensor_tb_runs.svh
index fc6b71f..6bf3a9a 100644
--- a/tb/nozzle_sensor_tb_runs.svh
+++ b/tb/nozzle_sensor_tb_runs.svh
@@ -53,6 +53,7 @@
       "reset_reg": run_reset_reg();
       "reset_cross": run_reset_cross();
       "reset_both": run_reset_both();
+      "reset_after_ack": run_reset_after_ack();
       "faults_only": run_faults_only();
       default: fail({"no test named ", name});
     endcase
@@ -1308,6 +1309,231 @@
       check_baseline(lost_nozzles[k]);
   endtask
 
+  //--------------------------------------------------------------------------
+  // Accesses acknowledged before a core reset
+  //--------------------------------------------------------------------------
+
+  // Hold rst_core_n low for its minimum length plus 1 ps
+  task automatic pulse_shortest_core_reset();
+    rst_core_n = 0;
+    #(reset_length - 0.099);
+    rst_core_n = 1;
+  endtask
+
+  task automatic wait_acknowledge();
+    do
+      @(posedge clk_reg);
+    while (reg_ack !== 1'b1);
+  endtask
+
+  // Reset the core once the record of channel 0 has left, then let the master drop reg_req
+  task automatic reset_after_result(int taken, realtime release_time);
+    wait_results(taken + 1);
+    wait_cycles(3);
+    #(0.3);
+    if (reg_req !== 1'b1 || reg_ack !== 1'b1)
+      fail("reg_req and reg_ack are not both high as the core reset starts");
+    pulse_shortest_core_reset();
+    wait (!core_in_reset);
+    while ($realtime < release_time)
+      @(posedge clk_reg);
+    request_held = 0;
+  endtask
+
+  // BASELINE_LO read held over its nozzle's update and a core reset
+  // The record of channel 0 reads the word at tap 128, well after the read, and writes it back before the
+  // reset. The BASELINE_HI read that follows must give the word latched by the held read.
+  task automatic held_read_over_update(int nozzle);
+    record_item records [4];
+    bit [63:0] latched;
+    bit [63:0] updated;
+    bit certain;
+    bit [31:0] low;
+    access_status_t status;
+    longint start;
+    int taken;
+    int sets_before;
+
+    progress($sformatf("BASELINE_LO read of nozzle %0d held over its update and a core reset", nozzle));
+    for (int c = 0; c < 4; c++)
+      records[c] = make_record((nozzle + c) % TEMPLATES, 1800, nozzle + c);
+    taken = results_taken;
+    sets_before = sets_complete;
+    lost_nozzles.delete();
+    queue_set(records);
+    wait_sets(sets_before + 1);
+    start = set_complete_edges[$] + T_START;
+
+    request_held = 1;
+    fork
+      register_read(ADDRESS_BASELINE + 2 * nozzle, low, status);
+      begin
+        wait_acknowledge();
+        latched = board.state().baseline[nozzle];
+        certain = board.baseline_certain(nozzle);
+        if (ack_rise_time >= board.edge_time(start + TAPS / 2))
+          fail($sformatf("the read of nozzle %0d was acknowledged after its record's tap 128", nozzle));
+        reset_after_result(taken, ack_rise_time + 3000.0);
+        updated = board.state().baseline[nozzle];
+      end
+    join
+    if (status != ACCESS_DONE)
+      fail($sformatf("the held read of nozzle %0d did not finish", nozzle));
+    if (certain && low != latched[31:0])
+      fail($sformatf("held read of %04h gave %08h, expected %08h", ADDRESS_BASELINE + 2 * nozzle, low, latched[31:0]));
+    if (updated[63:32] == latched[63:32])
+      fail($sformatf("the record of nozzle %0d left the upper half of its word as it was", nozzle));
+
+    latched_word = latched;
+    latched_known = certain;
+    check_register(ADDRESS_BASELINE + 2 * nozzle + 1, " after a held BASELINE_LO read, an update and a core reset");
+    check_baseline(nozzle);
+    foreach (lost_nozzles[k])
+      check_baseline(lost_nozzles[k]);
+    settle("held BASELINE_LO read");
+  endtask
+
+  // BASELINE_LO write held over its nozzle's update and a core reset
+  // A write performed again after the reset would replace the update.
+  task automatic held_write_over_update(int nozzle);
+    record_item records [4];
+    bit [63:0] word;
+    bit [63:0] updated;
+    int taken;
+
+    progress($sformatf("BASELINE_LO write of nozzle %0d held over its update and a core reset", nozzle));
+    for (int c = 0; c < 4; c++)
+      records[c] = make_record((nozzle + c) % TEMPLATES, 1800, nozzle + c);
+    word = healthy_seed(records[0], 300, 200, 400);
+    taken = results_taken;
+    lost_nozzles.delete();
+    write_register(ADDRESS_BASELINE + 2 * nozzle + 1, word[63:32]);
+
+    request_held = 1;
+    fork
+      write_register(ADDRESS_BASELINE + 2 * nozzle, word[31:0]);
+      begin
+        wait_acknowledge();
+        queue_set(records);
+        reset_after_result(taken, ack_rise_time + 3000.0);
+        updated = board.state().baseline[nozzle];
+      end
+    join
+    if (updated == word)
+      fail($sformatf("the record of nozzle %0d left its word as written", nozzle));
+
+    check_baseline(nozzle);
+    foreach (lost_nozzles[k])
+      check_baseline(lost_nozzles[k]);
+    settle("held BASELINE_LO write");
+  endtask
+
+  // CONTROL write of BASELINE_HOLD held over a core reset, then records that must update
+  task automatic held_hold_write(int first_nozzle);
+    record_item records [4];
+    bit [63:0] seeds [4];
+
+    progress("BASELINE_HOLD write held over a core reset");
+    request_held = 1;
+    fork
+      write_register(ADDRESS_CONTROL, 32'h1);
+      begin
+        wait_acknowledge();
+        wait_cycles(stream.range(0, 8));
+        #(0.3);
+        pulse_shortest_core_reset();
+        wait (!core_in_reset);
+        repeat (2)
+          @(posedge clk_reg);
+        request_held = 0;
+      end
+    join
+    check_register(ADDRESS_CONTROL, " after a held write and a core reset");
+
+    for (int c = 0; c < 4; c++) begin
+      records[c] = make_record((first_nozzle + c) % TEMPLATES, 1800, first_nozzle + c);
+      seeds[c] = board.state().baseline[first_nozzle + c];
+    end
+    queue_set(records);
+    wait_drained("records after a held BASELINE_HOLD write");
+    settle("records after a held BASELINE_HOLD write");
+    for (int c = 0; c < 4; c++) begin
+      check_baseline(first_nozzle + c);
+      if (board.state().baseline[first_nozzle + c] == seeds[c])
+        fail($sformatf("nozzle %0d did not update after the core reset cleared BASELINE_HOLD", first_nozzle + c));
+    end
+  endtask
+
+  // Sweep a core reset over control writes whose reg_req stays high after reg_ack
+  // A hold of -1 keeps reg_req high until the core is out of reset. Each write is counted by where its
+  // reg_ack rose: before the core entered reset, while it was in reset, or after, when it was pending.
+  task automatic held_write_sweep();
+    int holds [4] = '{0, 1, 2, -1};
+    int addresses [2] = '{ADDRESS_CONTROL, ADDRESS_MULTIPLE};
+    realtime started;
+    int span;
+
+    started = $realtime;
+    write_register(ADDRESS_MULTIPLE, 32'h333);
+    span = int'((ack_rise_time - started) / core_period);
+    progress($sformatf("a control write is acknowledged about %0d clk_core cycles after it starts", span));
+
+    foreach (addresses[a])
+      foreach (holds[h]) begin
+        int counts [3] = '{0, 0, 0};
+        string held;
+        held = (holds[h] < 0) ? "until the core is out of reset" : $sformatf("%0d clk_reg edges after reg_ack", holds[h]);
+        progress($sformatf("core reset swept over writes of %04h with reg_req held %s", addresses[a], held));
+        for (int offset = 0; offset < span + 16; offset++) begin
+          access_status_t status;
+          bit [31:0] data;
+          data = (addresses[a] == ADDRESS_CONTROL) ? 32'h1 : 32'h600 + offset;
+          request_hold_edges = (holds[h] > 0) ? holds[h] : 0;
+          request_held = holds[h] < 0;
+          fork
+            register_write(addresses[a], data, status);
+            begin
+              @(posedge clk_reg);
+              repeat (offset)
+                @(posedge clk_core);
+              #(0.4);
+              pulse_shortest_core_reset();
+              wait (!core_in_reset);
+              repeat (2)
+                @(posedge clk_reg);
+              request_held = 0;
+            end
+          join
+          request_hold_edges = 0;
+          if (status != ACCESS_DONE)
+            fail($sformatf("write of %04h with a core reset %0d cycles in did not finish", addresses[a], offset));
+          if (ack_rise_time < core_reset_entry_time)
+            counts[0]++;
+          else if (ack_rise_time <= core_reset_exit_time)
+            counts[1]++;
+          else
+            counts[2]++;
+          repeat (4)
+            @(posedge clk_reg);
+          check_register(addresses[a], $sformatf(" after a write held %s met a core reset %0d cycles in", held, offset));
+        end
+        progress($sformatf("reg_ack rose %0d times before the core reset, %0d times in it and %0d times after it",
+                           counts[0], counts[1], counts[2]));
+        if (holds[h] < 0 && (counts[0] == 0 || counts[1] == 0 || counts[2] == 0))
+          fail("the sweep missed reg_ack before, in or after the core reset");
+      end
+  endtask
+
+  task automatic run_reset_after_ack();
+    startup();
+    load_bench_templates();
+    seed_nozzles(720, 735);
+    held_read_over_update(726);
+    held_write_over_update(730);
+    held_hold_write(732);
+    held_write_sweep();
+  endtask
+
   //--------------------------------------------------------------------------
   // Healthy-result filter
   //--------------------------------------------------------------------------
