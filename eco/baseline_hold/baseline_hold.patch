diff --git a/model/nozzle_model.py b/model/nozzle_model.py
index 9c93648..11d47ff 100644
--- a/model/nozzle_model.py
+++ b/model/nozzle_model.py
@@ -33,6 +33,7 @@ BASELINE_FIELDS = {
 SHIFT_RESET = 0x444
 MULTIPLE_RESET = 0x333
 SCORE_FLOOR_RESET = 0
+CONTROL_RESET = 0
 
 
 def signed(value, bits):
@@ -100,6 +101,10 @@ def score_floor_register(written):
     return written & 0xFFFF
 
 
+def control_register(written):
+    return written & 1
+
+
 @dataclass(frozen=True)
 class Config:
     shift_f: int = 4
@@ -265,6 +270,7 @@ class NozzleSensor:
         if len(baselines) != NOZZLES:
             raise ValueError("one baseline word per nozzle is needed")
         self.baselines = [int(word) for word in baselines]
+        self.hold = False
 
     def run_record(self, nozzle, record):
         scores = correlate(self.templates, record)
@@ -279,7 +285,7 @@ class NozzleSensor:
     def decide(self, nozzle, frequency, decay, score):
         word = self.baselines[nozzle]
         class_code = classify(frequency, decay, score, word, self.config)
-        if class_code == HEALTHY:
+        if class_code == HEALTHY and not self.hold:
             self.baselines[nozzle] = update(word, frequency, decay, score,
                                             self.config)
         return class_code
diff --git a/model/test_model.py b/model/test_model.py
index 839a78d..2aecafd 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -295,6 +295,73 @@ class Baseline(unittest.TestCase):
         self.assertEqual(score, 3840)
 
 
+class Hold(unittest.TestCase):
+
+    config = model.Config.from_registers(0x111, 0x111, 50)
+    seed = word(f_mean=384, f_mad=30, d_mean=128, d_mad=30, s_mean=190,
+                s_mad=10)
+
+    def sensor(self):
+        sensor = model.NozzleSensor(block_templates(), self.config)
+        sensor.baselines[7] = self.seed
+        return sensor
+
+    def test_control_register(self):
+        self.assertEqual(model.CONTROL_RESET, 0)
+        self.assertEqual(model.control_register(1), 1)
+        self.assertEqual(model.control_register(0xFFFFFFFF), 1)
+        self.assertEqual(model.control_register(0xFFFFFFFE), 0)
+        self.assertFalse(self.sensor().hold)
+
+    def test_held_records_classify_and_leave_word(self):
+        records = [(4 * 3 + 1, 1532, model.HEALTHY),
+                   (4 * 5 + 1, 1532, model.BUBBLE),
+                   (4 * 3 + 3, 1532, model.CLOG),
+                   (4 * 3 + 1, 1000, model.CLOG),
+                   (4 * 3 + 1, 200, model.DRY)]
+        held = self.sensor()
+        held.hold = True
+        for template, level, expected in records:
+            free = self.sensor()
+            result = held.run_record(7, block_record(template, level))
+            self.assertEqual(result, free.run_record(
+                7, block_record(template, level)))
+            self.assertEqual(result.class_code, expected)
+            self.assertEqual(held.baselines[7], self.seed,
+                             model.CLASS_NAMES[expected])
+
+            # Check that the same record updates the word without the hold
+            self.assertEqual(free.baselines[7] != self.seed,
+                             expected == model.HEALTHY)
+
+    def test_clearing_resumes_updates(self):
+        sensor = self.sensor()
+        sensor.hold = True
+        record = block_record(4 * 3 + 1, 1532)
+        for _ in range(3):
+            self.assertEqual(sensor.run_record(7, record).class_code,
+                             model.HEALTHY)
+        self.assertEqual(sensor.baselines[7], self.seed)
+        sensor.hold = False
+        result = sensor.run_record(7, record)
+        self.assertEqual(sensor.baselines[7], model.update(
+            self.seed, result.frequency, result.decay, result.score,
+            self.config))
+
+    def test_hold_between_records_of_one_nozzle(self):
+        sensor = self.sensor()
+        expected = self.seed
+        for record_number, hold in enumerate((False, True, True, False,
+                                              True, False)):
+            sensor.hold = hold
+            score = 190 + 3 * record_number
+            self.assertEqual(sensor.decide(7, 3, 1, score), model.HEALTHY)
+            if not hold:
+                expected = model.update(expected, 3, 1, score, self.config)
+            self.assertEqual(sensor.baselines[7], expected,
+                             f"record {record_number}")
+
+
 class Ports(unittest.TestCase):
 
     def test_result_and_beat_packing(self):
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
diff --git a/tb/nozzle_sensor_tb.sv b/tb/nozzle_sensor_tb.sv
index 5d93ddc..eb5d985 100644
--- a/tb/nozzle_sensor_tb.sv
+++ b/tb/nozzle_sensor_tb.sv
@@ -106,9 +106,9 @@ module nozzle_sensor_tb;
   string case_name = "";
 
   // Register model
-  bit [31:0] control_shadow [3];
-  bit [31:0] control_alternative [3];
-  bit control_uncertain [3];
+  bit [31:0] control_shadow [5];
+  bit [31:0] control_alternative [5];
+  bit control_uncertain [5];
   bit [31:0] staged_high = 0;
   bit staged_known = 0;
   bit [63:0] latched_word = 0;
@@ -183,6 +183,10 @@ module nozzle_sensor_tb;
   longint present_edge = 0;
   longint result_present_edges [$];
   longint result_taken_edges [$];
+  realtime result_decisions [$];
+  bit result_decisions_exact [$];
+  realtime edge_times [1024];
+  longint ready_low_edge = 0;
   int results_taken = 0;
   int class_counts [4] = '{0, 0, 0, 0};
   int stalled_beats = 0;
@@ -245,7 +249,18 @@ module nozzle_sensor_tb;
   function automatic void take_result(longint edge_now);
     bit [63:0] observed;
     record_item record;
+    longint decision_edge;
     observed = pack_result(int'(res_nozzle), int'(res_class), int'(res_frequency), int'(res_decay), int'(res_score));
+
+    // Find the decision edge, 3 edges before res_valid rose if no result waited
+    // With res_ready high for the last 100 edges no result can have waited, so the edge is exact, and
+    // otherwise the decision came at that edge or earlier.
+    decision_edge = present_edge - 3;
+    board.decision_time = (decision_edge >= 0 && edge_now - decision_edge < 1000) ? edge_times[decision_edge % 1024] : -1;
+    board.decision_exact = edge_now - ready_low_edge > 100;
+    result_decisions.push_back(board.decision_time);
+    result_decisions_exact.push_back(board.decision_exact);
+
     void'(board.check_result(observed));
     record = board.last_record;
     if (record != null && record.has_vector && record.vector_result != observed)
@@ -319,10 +334,7 @@ module nozzle_sensor_tb;
     digitizer_reset();
     previous_valid = 0;
     previous_ready = 0;
-    for (int a = 0; a < 3; a++) begin
-      control_shadow[a] = control_reset_value(a);
-      control_uncertain[a] = 0;
-    end
+    reset_control_shadow();
     core_resets++;
     core_reset_entry_time = $realtime;
   endfunction
@@ -331,6 +343,9 @@ module nozzle_sensor_tb;
     longint edge_now;
     edge_now = core_edge;
     core_edge <= core_edge + 1;
+    edge_times[edge_now % 1024] = $realtime;
+    if (res_ready !== 1'b1 || core_in_reset)
+      ready_low_edge = edge_now;
 
     if (core_reset_acting) begin
       if (dig_ready !== 1'b0 || res_valid !== 1'b0)
@@ -416,6 +431,7 @@ module nozzle_sensor_tb;
   bit previous_ack = 0;
   logic [31:0] previous_rdata = 0;
   bit register_busy = 0;
+  register_change last_change = null;
   realtime ack_rise_time = 0;
   realtime access_end_time = -1;
   realtime ack_rise_times [$];
@@ -430,12 +446,24 @@ module nozzle_sensor_tb;
     endcase
   endfunction
 
+  function automatic bit control_address(int address);
+    return address <= ADDRESS_FLOOR || address == ADDRESS_CONTROL;
+  endfunction
+
+  function automatic void reset_control_shadow();
+    foreach (control_shadow[a]) begin
+      control_shadow[a] = control_reset_value(a);
+      control_uncertain[a] = 0;
+    end
+  endfunction
+
   function automatic bit [31:0] stored_control(int address, bit [31:0] data);
     case (address)
       ADDRESS_SHIFT: return {21'd0, data[10:8] == 0 ? 3'd1 : data[10:8], 1'b0, data[6:4] == 0 ? 3'd1 : data[6:4], 1'b0,
                              data[2:0] == 0 ? 3'd1 : data[2:0]};
       ADDRESS_MULTIPLE: return {20'd0, data[11:8] == 0 ? 4'd1 : data[11:8], data[7:4] == 0 ? 4'd1 : data[7:4],
                                 data[3:0] == 0 ? 4'd1 : data[3:0]};
+      ADDRESS_CONTROL: return {31'd0, data[0]};
       default: return {16'd0, data[15:0]};
     endcase
   endfunction
@@ -464,6 +492,8 @@ module nozzle_sensor_tb;
       if (reg_ack === 1'b1 && !previous_ack) begin
         ack_rise_time = $realtime - REG_PERIOD;
         ack_rise_times.push_back(ack_rise_time);
+        if (reg_write && last_change != null && last_change.ack_rise < 0)
+          last_change.ack_rise = ack_rise_time;
         if (!previous_req)
           fail("reg_ack rose without a request");
       end
@@ -509,6 +539,8 @@ module nozzle_sensor_tb;
     reg_addr = address[15:0];
     reg_wdata = write ? data : stream.next();
     reg_req = 1;
+    if (write && last_change != null)
+      last_change.request_rise = $realtime;
     cycles = 0;
     status = ACCESS_DONE;
     read_data = 0;
@@ -578,15 +610,13 @@ module nozzle_sensor_tb;
     return !defer_changes && board.records.size() == 0 && !set_open && beats.size() == 0;
   endfunction
 
-  register_change last_change = null;
-
   task automatic register_write(input int address, input bit [31:0] data, output access_status_t status, input bit aligned = 1);
     register_change change;
     bit [31:0] unused;
     bit reset_seen;
     int resets_before;
     change = null;
-    if (address <= ADDRESS_FLOOR) begin
+    if (control_address(address)) begin
       change = new(CHANGE_CONTROL, address, {32'd0, data});
     end else if (address >= ADDRESS_TEMPLATE && address < ADDRESS_TEMPLATE + GROUPS * TAPS) begin
       change = new(CHANGE_TEMPLATE, address, {32'd0, data});
@@ -608,7 +638,7 @@ module nozzle_sensor_tb;
     end
     if (status == ACCESS_DONE) begin
       reset_seen = core_resets != resets_before;
-      if (address <= ADDRESS_FLOOR) begin
+      if (control_address(address)) begin
         if (core_in_reset || (reset_seen && ack_rise_time <= core_reset_exit_time)) begin
           control_alternative[address] = control_reset_value(address);
           control_uncertain[address] = 1;
@@ -653,7 +683,7 @@ module nozzle_sensor_tb;
     end
     expected = 0;
     good = data == 0;
-    if (address <= ADDRESS_FLOOR) begin
+    if (control_address(address)) begin
       expected = control_shadow[address];
       good = data == expected || (control_uncertain[address] && data == control_alternative[address]);
       if (good) begin
@@ -730,10 +760,7 @@ module nozzle_sensor_tb;
       @(posedge clk_reg);
     repeat (2)
       @(posedge clk_reg);
-    for (int a = 0; a < 3; a++) begin
-      control_shadow[a] = control_reset_value(a);
-      control_uncertain[a] = 0;
-    end
+    reset_control_shadow();
     progress("out of reset");
   endtask
 
diff --git a/tb/nozzle_sensor_tb_pkg.sv b/tb/nozzle_sensor_tb_pkg.sv
index 34d7559..f2f344f 100644
--- a/tb/nozzle_sensor_tb_pkg.sv
+++ b/tb/nozzle_sensor_tb_pkg.sv
@@ -16,6 +16,7 @@ package nozzle_sensor_tb_pkg;
   localparam int ADDRESS_MULTIPLE = 'h0001;
   localparam int ADDRESS_FLOOR = 'h0002;
   localparam int ADDRESS_DISCARDS = 'h0003;
+  localparam int ADDRESS_CONTROL = 'h0004;
   localparam int ADDRESS_TEMPLATE = 'h1000;
   localparam int ADDRESS_BASELINE = 'h2000;
 
@@ -135,6 +136,8 @@ package nozzle_sensor_tb_pkg;
     bit optional;
     bit acknowledged;
     realtime acknowledge_time;
+    realtime request_rise;
+    realtime ack_rise;
 
     function new(change_kind_t kind, int address, bit [63:0] data);
       this.kind = kind;
@@ -143,6 +146,13 @@ package nozzle_sensor_tb_pkg;
       optional = 0;
       acknowledged = 0;
       acknowledge_time = 0;
+      request_rise = -1;
+      ack_rise = -1;
+    endfunction
+
+    // A CONTROL write acts at one clk_core edge between the rise of reg_req and of reg_ack
+    function bit timed();
+      return kind == CHANGE_CONTROL && address == ADDRESS_CONTROL;
     endfunction
   endclass
 
@@ -155,6 +165,7 @@ package nozzle_sensor_tb_pkg;
     int multiple_d;
     int multiple_s;
     int score_floor;
+    bit hold;
     byte taps [TEMPLATES][TAPS];
     bit tap_known [GROUPS][TAPS];
     bit [63:0] baseline [NOZZLES];
@@ -182,6 +193,7 @@ package nozzle_sensor_tb_pkg;
       multiple_d = 3;
       multiple_s = 3;
       score_floor = 0;
+      hold = 0;
     endfunction
 
     function model_state copy();
@@ -194,6 +206,7 @@ package nozzle_sensor_tb_pkg;
       other.multiple_d = multiple_d;
       other.multiple_s = multiple_s;
       other.score_floor = score_floor;
+      other.hold = hold;
       other.taps = taps;
       other.tap_known = tap_known;
       other.baseline = baseline;
@@ -207,7 +220,7 @@ package nozzle_sensor_tb_pkg;
         return 0;
       if (multiple_f != other.multiple_f || multiple_d != other.multiple_d || multiple_s != other.multiple_s)
         return 0;
-      if (score_floor != other.score_floor)
+      if (score_floor != other.score_floor || hold != other.hold)
         return 0;
       foreach (baseline[n])
         if (baseline_known[n] != other.baseline_known[n] || baseline[n] != other.baseline[n])
@@ -223,6 +236,7 @@ package nozzle_sensor_tb_pkg;
         ADDRESS_SHIFT: return {21'd0, shift_s[2:0], 1'b0, shift_d[2:0], 1'b0, shift_f[2:0]};
         ADDRESS_MULTIPLE: return {20'd0, multiple_s[3:0], multiple_d[3:0], multiple_f[3:0]};
         ADDRESS_FLOOR: return {16'd0, score_floor[15:0]};
+        ADDRESS_CONTROL: return {31'd0, hold};
         default: return 0;
       endcase
     endfunction
@@ -271,6 +285,7 @@ package nozzle_sensor_tb_pkg;
               multiple_s = stored_field(int'(change.data[11:8]));
             end
             ADDRESS_FLOOR: score_floor = int'(change.data[15:0]);
+            ADDRESS_CONTROL: hold = change.data[0];
             default: ;
           endcase
         end
@@ -356,7 +371,7 @@ package nozzle_sensor_tb_pkg;
       else
         class_code = HEALTHY;
 
-      if (class_code == HEALTHY) begin
+      if (class_code == HEALTHY && !hold) begin
         int f_deviation;
         int d_deviation;
         int s_deviation;
@@ -391,6 +406,8 @@ package nozzle_sensor_tb_pkg;
     bit last_unique;
     int results;
     int errors;
+    realtime decision_time;
+    bit decision_exact;
 
     function new();
       model_state first;
@@ -403,6 +420,8 @@ package nozzle_sensor_tb_pkg;
       last_unique = 1;
       results = 0;
       errors = 0;
+      decision_time = -1;
+      decision_exact = 0;
     endfunction
 
     function void fail(string message);
@@ -485,6 +504,24 @@ package nozzle_sensor_tb_pkg;
       end
     endfunction
 
+    // Pending writes that the next record can have taken in, from the CONTROL writes' handshake
+    // decision_time is the time of the record's decision edge, or a later edge unless decision_exact is set.
+    function void timing_window(output int first, output int last);
+      first = 0;
+      last = changes.size();
+      if (decision_time < 0)
+        return;
+      foreach (changes[c])
+        if (changes[c].timed()) begin
+          if (changes[c].request_rise < 0 || decision_time < changes[c].request_rise) begin
+            if (c < last)
+              last = c;
+          end else if (decision_exact && changes[c].ack_rise >= 0 && decision_time > changes[c].ack_rise) begin
+            first = c + 1;
+          end
+        end
+    endfunction
+
     // Compare a result taken at the port
     function bit check_result(bit [63:0] observed);
       record_item record;
@@ -494,6 +531,8 @@ package nozzle_sensor_tb_pkg;
       int template_counts [$];
       bit reported;
       bit found;
+      int first;
+      int last;
 
       if (records.size() == 0) begin
         fail($sformatf("result with no record in flight (%s)", describe_result(observed)));
@@ -506,31 +545,41 @@ package nozzle_sensor_tb_pkg;
       reported = 0;
       primary = null;
 
-      foreach (hypotheses[h]) begin
-        for (int target = hypotheses[h].passed; target <= changes.size(); target++) begin
-          branch(hypotheses[h], target);
-          foreach (branches[b]) begin
-            int score [TEMPLATES];
-            bit [63:0] expected;
-            int count;
-            if (!reported && (!branches[b].baseline_known[record.nozzle] || !branches[b].templates_cover(record))) begin
-              fail($sformatf("record %0d of nozzle %0d is judged against a template or baseline never written", results - 1, record.nozzle));
-              reported = 1;
-            end
-            expected = branches[b].decide(record, score);
-            if (primary == null) begin
-              primary = branches[b];
-              last_expected = expected;
-              last_score = score;
-            end
-            if (expected == observed) begin
-              count = 0;
-              for (int c = hypotheses[h].passed; c < target; c++)
-                if (changes[c].kind == CHANGE_TEMPLATE)
-                  count++;
-              matched.push_back(branches[b]);
-              extras.push_back(target - hypotheses[h].passed);
-              template_counts.push_back(count);
+      // Try the orders that the CONTROL writes' timing allows, and every order if none is left
+      timing_window(first, last);
+      for (int pass = 0; pass < 2 && primary == null; pass++) begin
+        if (pass == 1) begin
+          fail($sformatf("record %0d of nozzle %0d, decided at %0.1f ns, fits no order of the CONTROL writes", results - 1,
+                         record.nozzle, decision_time));
+          first = 0;
+          last = changes.size();
+        end
+        foreach (hypotheses[h]) begin
+          for (int target = (hypotheses[h].passed > first) ? hypotheses[h].passed : first; target <= last; target++) begin
+            branch(hypotheses[h], target);
+            foreach (branches[b]) begin
+              int score [TEMPLATES];
+              bit [63:0] expected;
+              int count;
+              if (!reported && (!branches[b].baseline_known[record.nozzle] || !branches[b].templates_cover(record))) begin
+                fail($sformatf("record %0d of nozzle %0d is judged against a template or baseline never written", results - 1, record.nozzle));
+                reported = 1;
+              end
+              expected = branches[b].decide(record, score);
+              if (primary == null) begin
+                primary = branches[b];
+                last_expected = expected;
+                last_score = score;
+              end
+              if (expected == observed) begin
+                count = 0;
+                for (int c = hypotheses[h].passed; c < target; c++)
+                  if (changes[c].kind == CHANGE_TEMPLATE)
+                    count++;
+                matched.push_back(branches[b]);
+                extras.push_back(target - hypotheses[h].passed);
+                template_counts.push_back(count);
+              end
             end
           end
         end
diff --git a/tb/nozzle_sensor_tb_runs.svh b/tb/nozzle_sensor_tb_runs.svh
index 9149528..a08ca0b 100644
--- a/tb/nozzle_sensor_tb_runs.svh
+++ b/tb/nozzle_sensor_tb_runs.svh
@@ -241,13 +241,13 @@
     int read_last [$];
     bit [63:0] clog_word;
     int class_before [4];
-    int unused_addresses [9] = '{'h0004, 'h0005, 'h00FF, 'h0FFF, 'h2800, 'h2801, 'h3000, 'h8000, 'hFFFF};
+    int unused_addresses [12] = '{'h0005, 'h0006, 'h000C, 'h0084, 'h00FF, 'h0FFF, 'h2800, 'h2801, 'h3000, 'h8000, 'h8004, 'hFFFF};
     int template_addresses [3] = '{'h1000, 'h1234, 'h1FFF};
     int moving_winners [4] = '{21, 22, 25, 26};
 
     startup();
     progress("register map: reset values");
-    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
+    for (int a = 0; a <= ADDRESS_CONTROL; a++)
       check_register(a, " after reset");
 
     progress("register map: fields, zero stored as one, unlisted bits");
@@ -272,14 +272,36 @@
     write_register(ADDRESS_DISCARDS, 32'hFFFF_FFFF);
     check_register(ADDRESS_DISCARDS);
 
+    progress("register map: CONTROL holds bit 0 alone");
+    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFF);
+    check_register(ADDRESS_CONTROL);
+    write_register(ADDRESS_FLOOR, 32'h5678);
+    write_register(ADDRESS_SHIFT, 32'h0);
+    check_register(ADDRESS_CONTROL, " after writes to other control registers");
+    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    check_register(ADDRESS_CONTROL);
+    write_register(ADDRESS_SHIFT, 32'hFFFF_FFFF);
+    check_register(ADDRESS_CONTROL, " after writes to other control registers");
+    write_register(ADDRESS_CONTROL, 32'h8000_0001);
+    check_register(ADDRESS_CONTROL);
+    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
+      check_register(a, " after CONTROL writes");
+    write_register(ADDRESS_CONTROL, 32'h0);
+
     progress("register map: unused addresses and template reads");
     foreach (unused_addresses[k]) begin
       address = unused_addresses[k];
       write_register(address, 32'hFFFF_FFFF);
       check_register(address);
     end
-    for (int a = 0; a <= ADDRESS_DISCARDS; a++)
+    for (int a = 0; a <= ADDRESS_CONTROL; a++)
       check_register(a, " after writes to unused addresses");
+
+    // Read the unused addresses again with the hold bit set, so that a partial decode shows
+    write_register(ADDRESS_CONTROL, 32'h1);
+    foreach (unused_addresses[k])
+      check_register(unused_addresses[k], " with BASELINE_HOLD set");
+    write_register(ADDRESS_CONTROL, 32'h0);
     write_register(ADDRESS_SHIFT, 32'h444);
     write_register(ADDRESS_MULTIPLE, 32'h333);
     write_register(ADDRESS_FLOOR, 32'h0);
@@ -558,6 +580,137 @@
     check_register(ADDRESS_DISCARDS, " at saturation");
   endtask
 
+  // Hold bit after count alternating writes from start
+  function automatic bit hold_after(bit start, int count);
+    return start ^ count[0];
+  endfunction
+
+  // CONTROL writes swept over the decisions of running records
+  // Each batch writes CONTROL before records 1, 3 and 5 of eight healthy records, each of its own
+  // nozzle, and the read-back baselines show which records were held. reg_req moves 3 cycles
+  // further ahead of the decision edge with every write.
+  task automatic sweep_control_writes(int first_nozzle, int batches);
+    int offset;
+    bit hold_value;
+    int in_window;
+    int new_in_window;
+    int applied_last;
+
+    offset = -8;
+    in_window = 0;
+    new_in_window = 0;
+    for (int batch = 0; batch < batches; batch++) begin
+      record_item records [8];
+      bit [63:0] seeded [8];
+      bit [63:0] updated [8];
+      register_change writes [$];
+      bit start_value;
+      int first;
+      longint first_decision;
+
+      // Seed the batch's nozzles and predict each record's update
+      for (int i = 0; i < 8; i++) begin
+        int nozzle;
+        nozzle = first_nozzle + 8 * batch + i;
+        records[i] = make_record(nozzle % TEMPLATES, 2000, nozzle);
+        write_baseline(nozzle, healthy_seed(records[i]));
+      end
+      settle("seeds of the CONTROL sweep");
+      start_value = board.state().hold;
+      hold_value = start_value;
+      for (int i = 0; i < 8; i++) begin
+        model_state trial;
+        int score [TEMPLATES];
+        trial = board.state().copy();
+        trial.hold = 0;
+        seeded[i] = trial.baseline[records[i].nozzle];
+        void'(trial.decide(records[i], score));
+        updated[i] = trial.baseline[records[i].nozzle];
+      end
+
+      // Toggle the hold bit before records 1, 3 and 5 decide
+      first = results_taken;
+      for (int j = 0; j < 2; j++) begin
+        record_item set_records [4];
+        for (int c = 0; c < 4; c++)
+          set_records[c] = records[4 * j + c];
+        queue_set(set_records);
+      end
+      wait_results(first + 1);
+      first_decision = result_present_edges[first] - 3;
+      for (int w = 0; w < 3; w++) begin
+        longint target;
+        target = first_decision + 256 * (2 * w + 1) - offset;
+        while (core_edge < target)
+          @(posedge clk_core);
+        hold_value = !hold_value;
+        write_register(ADDRESS_CONTROL, {31'd0, hold_value});
+        writes.push_back(last_change);
+        offset += 3;
+      end
+      wait_drained("CONTROL writes among records");
+      board.settle();
+
+      // Read every record's nozzle back and place what it saw among the writes
+      applied_last = 0;
+      for (int i = 0; i < 8; i++) begin
+        realtime decided;
+        bit [63:0] word;
+        bit done;
+        bit held;
+        int definite;
+        int possible;
+        int applied;
+        read_baseline(records[i].nozzle, word, done);
+        if (!done) begin
+          fail($sformatf("baseline read of nozzle %0d did not finish", records[i].nozzle));
+          continue;
+        end
+        void'(board.observe_baseline(records[i].nozzle, word));
+        decided = result_decisions[first + i];
+        if (!result_decisions_exact[first + i] || decided < 0) begin
+          fail($sformatf("the decision edge of result %0d is not known", first + i));
+          continue;
+        end
+        if (seeded[i] == updated[i] || (word != seeded[i] && word != updated[i]))
+          continue;
+        held = word == seeded[i];
+        definite = 0;
+        possible = 0;
+        foreach (writes[w]) begin
+          if (writes[w].ack_rise >= 0 && decided > writes[w].ack_rise)
+            definite = w + 1;
+          if (writes[w].request_rise >= 0 && decided >= writes[w].request_rise)
+            possible = w + 1;
+        end
+        if (held == hold_after(start_value, definite)) begin
+          applied = definite;
+        end else if (held == hold_after(start_value, possible)) begin
+          applied = possible;
+        end else begin
+          fail($sformatf("record %0d of nozzle %0d, decided at %0.1f ns, was %s, though the CONTROL writes allow only %0d",
+                         i, records[i].nozzle, decided, held ? "held" : "not held", hold_after(start_value, definite)));
+          continue;
+        end
+        if (applied < applied_last)
+          fail($sformatf("record %0d of nozzle %0d saw an older BASELINE_HOLD than a record decided before it", i,
+                         records[i].nozzle));
+        applied_last = applied;
+        if (possible != definite) begin
+          in_window++;
+          if (applied == possible)
+            new_in_window++;
+        end
+      end
+      settle("CONTROL writes among records");
+    end
+    progress($sformatf("CONTROL sweep: %0d records decided between reg_req and reg_ack, %0d of them saw the new value",
+                       in_window, new_in_window));
+    if (new_in_window == 0 || new_in_window == in_window)
+      fail("the CONTROL sweep did not place decisions on both sides of the write");
+    write_register(ADDRESS_CONTROL, 32'h0);
+  endtask
+
   task automatic run_baseline();
     int nozzles [5];
     int rows [4][4];
@@ -639,6 +792,93 @@
     void'(board.observe_baseline(700, word));
     if (class_counts[BUBBLE] == class_before[BUBBLE] || class_counts[CLOG] == class_before[CLOG] || class_counts[DRY] == class_before[DRY])
       fail("the records meant as bubble, clog and dry were not all of those classes");
+
+    // Held records of every class
+    progress("held healthy, bubble, clog and dry records leave the baseline word unchanged");
+    write_baseline(710, healthy_seed(make_record(13, 2000, 710), 64, 32, 32));
+    write_register(ADDRESS_CONTROL, 32'h1);
+    settle("seed of nozzle 710");
+    read_baseline(710, unchanged, done);
+    class_before = class_counts;
+    begin
+      record_item records [4];
+      records[0] = make_record(13, 2000, 710);
+      records[1] = make_record(29, 2000, 710);
+      records[2] = make_record(15, 2000, 710);
+      records[3] = make_record(13, 20, 710, 2);
+      queue_set(records);
+    end
+    wait_drained("held records");
+    settle("held records");
+    read_baseline(710, word, done);
+    if (word != unchanged)
+      fail($sformatf("nozzle 710 changed from %016h to %016h after held records", unchanged, word));
+    void'(board.observe_baseline(710, word));
+    for (int k = 0; k < 4; k++)
+      if (class_counts[k] == class_before[k])
+        fail($sformatf("no held record was %s", class_name(k)));
+
+    progress("BASELINE_HOLD cleared: the next healthy record updates");
+    write_register(ADDRESS_CONTROL, 32'h0);
+    class_before = class_counts;
+    begin
+      record_item records [4];
+      records[0] = make_record(13, 2000, 710);
+      for (int c = 1; c < 4; c++)
+        records[c] = make_record(13, 2000, 700);
+      queue_set(records);
+    end
+    wait_drained("records after the hold");
+    settle("records after the hold");
+    read_baseline(710, word, done);
+    void'(board.observe_baseline(710, word));
+    if (word == unchanged || class_counts[HEALTHY] == class_before[HEALTHY])
+      fail("nozzle 710 did not update after BASELINE_HOLD was cleared");
+
+    // Register access to the nozzle of held records
+    progress("baseline reads and a write while held records of the nozzle run");
+    unchanged = healthy_seed(make_record(9, 2000, 720), 96, 64);
+    write_baseline(720, unchanged);
+    write_register(ADDRESS_CONTROL, 32'h1);
+    settle("seed of nozzle 720");
+    results_before = results_taken;
+    for (int j = 0; j < 2; j++) begin
+      record_item records [4];
+      for (int c = 0; c < 4; c++)
+        records[c] = make_record(9, stream.range(1700, 2047), 720);
+      queue_set(records);
+    end
+    while (results_taken < results_before + 2) begin
+      read_baseline(720, word, done);
+      if (done && word != unchanged)
+        fail($sformatf("nozzle 720 read %016h while held records ran, not %016h", word, unchanged));
+      wait_cycles(stream.range(0, 40));
+    end
+
+    // Write the word at about tap 128 of the next record, so that the write waits for its decision
+    begin
+      longint target;
+      bit [63:0] written;
+      target = result_present_edges[results_before + 1] - 3 + 256 - 139;
+      while (core_edge < target)
+        @(posedge clk_core);
+      written = pack_baseline(int'(unchanged[10:0]), 40, int'(unchanged[29:21]), 30, 16383, 0);
+      write_baseline(720, written);
+      unchanged = written;
+    end
+    while (beats.size() > 0 || set_open || board.records.size() > 0) begin
+      read_baseline(720, word, done);
+      if (done && word != unchanged)
+        fail($sformatf("nozzle 720 read %016h after the write while held records ran, not %016h", word, unchanged));
+      wait_cycles(stream.range(0, 40));
+    end
+    wait_drained("held records with register access");
+    settle("held records with register access");
+    check_baseline(720);
+    write_register(ADDRESS_CONTROL, 32'h0);
+
+    progress("CONTROL writes swept over record decisions");
+    sweep_control_writes(800, 6);
   endtask
 
   task automatic run_first_after_idle();
@@ -668,6 +908,9 @@
   task automatic run_reset_core();
     int lost [$];
     int waited;
+    bit [63:0] seeds [8];
+    int first;
+    int class_before [4];
     startup();
     load_bench_templates();
     seed_nozzles(0, 63);
@@ -716,9 +959,67 @@
     settle("core reset");
     foreach (lost[k])
       check_baseline(lost[k]);
+
+    // Core reset with the hold bit set
+    progress("core reset with BASELINE_HOLD set and held records in flight");
+    for (int n = 64; n < 72; n++) begin
+      seeds[n - 64] = healthy_seed(make_record(n % TEMPLATES, 1800, n), 300, 200, 400);
+      write_baseline(n, seeds[n - 64]);
+    end
+    write_register(ADDRESS_CONTROL, 32'h1);
+    settle("hold before the core reset");
+    sink_mode = SINK_HIGH;
+    first = results_taken;
+    class_before = class_counts;
+    for (int j = 0; j < 2; j++) begin
+      record_item records [4];
+      for (int c = 0; c < 4; c++)
+        records[c] = make_record((64 + 4 * j + c) % TEMPLATES, 1800, 64 + 4 * j + c);
+      queue_set(records);
+    end
+    wait_results(first + 3);
+    #(0.3);
+    fork
+      pulse_core_reset();
+    join_none
+    while (!core_reset_acting)
+      @(posedge clk_core);
+    wait (!core_in_reset);
+    check_register(ADDRESS_CONTROL, " in the first cycle after the core reset", 0);
+    if (class_counts[HEALTHY] - class_before[HEALTHY] < 3)
+      fail("the records held before the core reset were not all healthy");
+    for (int n = 64; n < 72; n++) begin
+      bit [63:0] word;
+      bit done;
+      read_baseline(n, word, done);
+      if (done && word != seeds[n - 64])
+        fail($sformatf("nozzle %0d changed from %016h to %016h while BASELINE_HOLD was set", n, seeds[n - 64], word));
+      if (done)
+        void'(board.observe_baseline(n, word));
+    end
+
+    progress("updates resume after the core reset");
+    begin
+      record_item records [4];
+      for (int c = 0; c < 4; c++)
+        records[c] = make_record((64 + c) % TEMPLATES, 1800, 64 + c);
+      queue_set(records);
+    end
+    wait_drained("set after the core reset with the hold set");
+    settle("updates after the core reset");
+    for (int n = 64; n < 68; n++) begin
+      bit [63:0] word;
+      bit done;
+      read_baseline(n, word, done);
+      if (done && word == seeds[n - 64])
+        fail($sformatf("nozzle %0d did not update after the core reset cleared BASELINE_HOLD", n));
+      if (done)
+        void'(board.observe_baseline(n, word));
+    end
   endtask
 
   task automatic run_reset_reg();
+    bit [63:0] seeds [32];
     int template_index;
     int offsets [5];
     int address;
@@ -729,11 +1030,14 @@
     startup();
     load_bench_templates();
     template_index = 37;
-    for (int n = 100; n < 132; n++)
-      write_baseline(n, healthy_seed(make_record(template_index, 2000, n), 200, 150, 100));
+    for (int n = 100; n < 132; n++) begin
+      seeds[n - 100] = healthy_seed(make_record(template_index, 2000, n), 200, 150, 100);
+      write_baseline(n, seeds[n - 100]);
+    end
     write_register(ADDRESS_FLOOR, 32'h10);
+    write_register(ADDRESS_CONTROL, 32'h1);
 
-    progress("register resets while records run");
+    progress("register resets while held records run");
     for (int j = 0; j < 12; j++) begin
       record_item records [4];
       for (int c = 0; c < 4; c++)
@@ -764,8 +1068,9 @@
       if (offsets[k] >= 5 && aborted != null)
         aborted.optional = 0;
       bound_extra = int'($ceil(260.0 * core_period / REG_PERIOD));
-      check_register(ADDRESS_FLOOR, " right after rst_reg_n", 0);
+      check_register((k % 2) ? ADDRESS_CONTROL : ADDRESS_FLOOR, " right after rst_reg_n", 0);
       bound_extra = 0;
+      check_register(ADDRESS_CONTROL, " after rst_reg_n");
       toggle_template_tap(template_index, k + 1, address, data);
       write_register(address, data);
     end
@@ -773,6 +1078,35 @@
     settle("register resets");
     check_register(ADDRESS_FLOOR);
     check_register(ADDRESS_DISCARDS);
+
+    progress("records stayed held through the register resets");
+    for (int n = 100; n < 132; n++) begin
+      bit [63:0] word;
+      bit done;
+      read_baseline(n, word, done);
+      if (done && word != seeds[n - 100])
+        fail($sformatf("nozzle %0d changed from %016h to %016h while BASELINE_HOLD was set", n, seeds[n - 100], word));
+      if (done)
+        void'(board.observe_baseline(n, word));
+    end
+    write_register(ADDRESS_CONTROL, 32'h0);
+    begin
+      record_item records [4];
+      for (int c = 0; c < 4; c++)
+        records[c] = make_record(template_index, 2000, 100 + c);
+      queue_set(records);
+    end
+    wait_drained("records after the hold");
+    settle("records after the hold");
+    for (int n = 100; n < 104; n++) begin
+      bit [63:0] word;
+      bit done;
+      read_baseline(n, word, done);
+      if (done && word == seeds[n - 100])
+        fail($sformatf("nozzle %0d did not update after BASELINE_HOLD was cleared", n));
+      if (done)
+        void'(board.observe_baseline(n, word));
+    end
   endtask
 
   // Sweep a core reset over one register access, started k clk_core cycles after the request
