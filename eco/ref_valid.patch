diff --git a/model/rgm_model.py b/model/rgm_model.py
index ee44b75..bf1ab5e 100644
--- a/model/rgm_model.py
+++ b/model/rgm_model.py
@@ -756,6 +756,7 @@ class Block:
         self.parity_seq = [None, None]
         self.next_advance = None
         self.advance_step = None
+        self.missed_counted = False
         self.num_counts = (0, 0)
         self.fold_wait = None
         self.delivery.clear()
@@ -801,6 +802,7 @@ class Block:
             ta = self.next_advance
             self.ns = (self.ns + 1) % (40 if self.mu else 20)
             self.next_advance += self.advance_step
+            self.missed_counted = True
             self._publish(ta, ta + 8)
         self.now = t
 
@@ -1123,7 +1125,9 @@ class Block:
                 self.switch_pending = cfg.override_mu
                 self.switch_log.append(("decided", slot.seq, slot.ns))
             return
-        if slot.error or in_window:
+        # interface specification, section Numerology and slot numbering: a slot with its references not
+        # valid is not counted
+        if slot.error or in_window or not slot.refs_valid:
             return
         if self.tracker.slot_end(cfg, slot.occupied_dmrs, slot.matched_dmrs):
             self.switch_pending = 1 - slot.mu
@@ -1149,10 +1153,12 @@ class Block:
             self.ns = 0
         else:
             self.ns = (self.ns + 1) % (40 if self.mu else 20)
-        if regs is not None and cfg.slot_load:
+        loaded = regs is not None and cfg.slot_load
+        if loaded:
             self.ns = cfg.slot_set
-        if regs is not None and (cfg.nids != old_cfg.nids or cfg.dmrs0 != old_cfg.dmrs0
-                                 or cfg.dmrs1 != old_cfg.dmrs1):
+        changed = regs is not None and (cfg.nids != old_cfg.nids or cfg.dmrs0 != old_cfg.dmrs0
+                                        or cfg.dmrs1 != old_cfg.dmrs1)
+        if changed:
             self.tracker.clear()
         if self.switch_pending is not None:
             if self.mu == 1 and self.ns % 2 == 0:
@@ -1163,8 +1169,11 @@ class Block:
                 self.nsb_mu = self.switch_signalled
                 self.nsb.append((marker, self.nsb_mu))
                 self.switch_log.append(("signal", self.seq + 1, self.ns))
+        # interface specification, section Per-PRB computation, References valid
         valid = (self.slots_since_reset > 0 and self.prev_start is not None
-                 and t - self.prev_start >= REF_MIN_SLOT and self.refs_next is not None)
+                 and t - self.prev_start >= REF_MIN_SLOT and self.refs_next is not None
+                 and not self.missed_counted and not loaded and not changed)
+        self.missed_counted = False
         refs = self.refs_next if valid else None
         if self.switch_signalled is not None:
             next_ns = ns_after_switch(self.ns, self.switch_signalled)
diff --git a/model/tests/test_ref_valid.py b/model/tests/test_ref_valid.py
new file mode 100644
index 0000000..eada4b8
--- /dev/null
+++ b/model/tests/test_ref_valid.py
@@ -0,0 +1,111 @@
+import unittest
+
+from support import rm, Feeder, small_config
+
+ROWS = ["##.."] * 14
+SLOT_LEN = 14000
+# past SLOT_LEN x 3/2 after the marker, where the slot timer counts a missed marker
+MISSED_GAP = 5000
+
+
+def ref_valid(block, seq):
+    return (block.grids[seq][0] >> 1) & 1
+
+
+class RefValidTest(unittest.TestCase):
+    def feeder(self):
+        regs = small_config(nprb30=4)
+        regs[rm.REG_SLOT_LEN] = SLOT_LEN
+        return Feeder(regs), regs
+
+    def commit(self, feeder, regs):
+        feeder.block.commit(feeder.t, feeder.t + 10, regs)
+        feeder.t += 200
+
+    def slots(self, feeder, count):
+        for _ in range(count):
+            feeder.slot(ROWS)
+        return [ref_valid(feeder.block, seq) for seq in range(feeder.block.seq - count + 1, feeder.block.seq + 1)]
+
+    def test_first_slot_after_reset(self):
+        feeder, _ = self.feeder()
+        self.assertEqual(self.slots(feeder, 3), [0, 1, 1])
+
+    def test_slot_set_load(self):
+        feeder, regs = self.feeder()
+        self.slots(feeder, 2)
+        # the loaded value is the n_s that the slot would have had anyway
+        regs[rm.REG_SLOT_SET] = 0x100 | 2
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+        self.assertEqual(feeder.block.slot_meta[3]["ns"], 2)
+
+    def test_id_and_dmrs_changes(self):
+        feeder, regs = self.feeder()
+        self.slots(feeder, 2)
+        regs[rm.REG_NID0 + 4] = 421
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+        regs[rm.REG_DMRS] = 3 | (12 << 8)
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+        # a commit that leaves the IDs and positions as they are is no event
+        regs[rm.REG_THR] ^= 0x01
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 1), [1])
+
+    def test_missed_marker(self):
+        feeder, _ = self.feeder()
+        self.slots(feeder, 2)
+        feeder.t += MISSED_GAP
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+        self.assertEqual(feeder.block.slot_meta[3]["ns"], (feeder.block.slot_meta[2]["ns"] + 2) % 20)
+
+    def test_events_of_the_first_slot(self):
+        feeder, regs = self.feeder()
+        feeder.slot(ROWS)
+        feeder.t += MISSED_GAP
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+        self.assertEqual(ref_valid(feeder.block, 1), 0)
+        feeder, regs = self.feeder()
+        feeder.slot(ROWS)
+        regs[rm.REG_SLOT_SET] = 0x100 | 9
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+
+    def test_events_at_one_marker_add_nothing(self):
+        feeder, regs = self.feeder()
+        self.slots(feeder, 2)
+        feeder.t += MISSED_GAP
+        regs[rm.REG_SLOT_SET] = 0x100 | 5
+        regs[rm.REG_NID0] = 999
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+
+    def test_short_slot(self):
+        feeder, _ = self.feeder()
+        self.slots(feeder, 2)
+        # the short slot reuses a record half, so the records before it must have left
+        feeder.t += rm.REC_LIMIT
+        saved = feeder.GAP
+        feeder.GAP = 0
+        feeder.slot(["##.."], nprb=4)
+        feeder.GAP = saved
+        self.assertEqual(self.slots(feeder, 2), [0, 1])
+
+    def test_tracker_skips_a_slot_not_valid(self):
+        # O > 0 and A = 0: a counted slot breaks the run of matched slots, a slot not valid leaves it
+        feeder, regs = self.feeder()
+        self.slots(feeder, 2)
+        feeder.block.tracker.matched_run = 2
+        regs[rm.REG_SLOT_SET] = 0x100 | 7
+        self.commit(feeder, regs)
+        self.assertEqual(self.slots(feeder, 1), [0])
+        self.assertEqual(feeder.block.slot_meta[3]["occupied_dmrs"], 4)
+        self.assertEqual((feeder.block.tracker.state, feeder.block.tracker.matched_run), (rm.UNARMED, 2))
+        self.assertEqual(self.slots(feeder, 1), [1])
+        self.assertEqual(feeder.block.tracker.matched_run, 0)
+
+
+if __name__ == "__main__":
+    unittest.main()
diff --git a/rtl/holyoke_rgm.sv b/rtl/holyoke_rgm.sv
index f3120fb..638bcc3 100644
--- a/rtl/holyoke_rgm.sv
+++ b/rtl/holyoke_rgm.sv
@@ -178,6 +178,7 @@ module holyoke_rgm #(
   logic [5:0]             slot_ns;
   logic [5:0]             next_ns;
   logic [1:0]             num_state;
+  logic                   timer_due;
   logic [9:0]             num_occ;
   logic [9:0]             num_match;
 
@@ -293,6 +294,9 @@ module holyoke_rgm #(
     .fe_slot_start(fe_slot_start),
     .fe_slot_par(fe_slot_par),
     .next_ns(next_ns),
+    .cfg_slot_load(cfg_slot_load),
+    .cfg_track_clear(cfg_track_clear),
+    .timer_due(timer_due),
     .cfg_nid(cfg_nid),
     .cfg_dmrs_pos0(cfg_dmrs_pos0),
     .cfg_dmrs_pos1(cfg_dmrs_pos1),
@@ -489,6 +493,7 @@ module holyoke_rgm #(
     .fe_slot_end(fe_slot_end),
     .fe_marker_err(fe_marker_err),
     .lab_find_err(lab_find_err),
+    .ref_ok(ref_ok),
     .gw_counts_valid(gw_counts_valid),
     .gw_occ_dmrs(gw_occ_dmrs),
     .gw_match_dmrs(gw_match_dmrs),
@@ -500,7 +505,8 @@ module holyoke_rgm #(
     .nsb_switch(nsb_switch),
     .num_state(num_state),
     .num_occ(num_occ),
-    .num_match(num_match)
+    .num_match(num_match),
+    .timer_due(timer_due)
   );
 
   // AHB SLAVE
diff --git a/rtl/rgm_gold.sv b/rtl/rgm_gold.sv
index 4806142..00e92c4 100644
--- a/rtl/rgm_gold.sv
+++ b/rtl/rgm_gold.sv
@@ -8,6 +8,9 @@ module rgm_gold #(
   input  logic                        fe_slot_start,
   input  logic                        fe_slot_par,
   input  logic [5:0]                  next_ns,
+  input  logic                        cfg_slot_load,
+  input  logic                        cfg_track_clear,
+  input  logic                        timer_due,
   input  logic [16*N_CAND-1:0]        cfg_nid,
   input  logic [3:0]                  cfg_dmrs_pos0,
   input  logic [3:0]                  cfg_dmrs_pos1,
@@ -94,18 +97,26 @@ module rgm_gold #(
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      started <= 1'b0;
       slot_cycles <= 11'd0;
-      ref_ok <= 1'b0;
     end else if (fe_slot_start) begin
-      started <= 1'b1;
       slot_cycles <= 11'd1;
-      ref_ok <= started & slot_long;
     end else if (!slot_long) begin
       slot_cycles <= slot_cycles + 11'd1;
     end
   end
 
+  // A counted missed marker clears started, so that the next slot's references are not valid. The
+  // configuration pulses come two edges after fe_slot_start and clear the flag of the slot just started.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      started <= 1'b0;
+      ref_ok <= 1'b0;
+    end else begin
+      started <= fe_slot_start ? 1'b1 : (timer_due ? 1'b0 : started);
+      ref_ok <= (fe_slot_start ? started & slot_long : ref_ok) & ~(cfg_slot_load | cfg_track_clear);
+    end
+  end
+
   // FILL CONTROL
 
   fill_phase_t                      fill_phase;
diff --git a/rtl/rgm_numerology.sv b/rtl/rgm_numerology.sv
index bd41742..4e4130e 100644
--- a/rtl/rgm_numerology.sv
+++ b/rtl/rgm_numerology.sv
@@ -21,6 +21,7 @@ module rgm_numerology (
   input  logic       fe_slot_end,
   input  logic       fe_marker_err,
   input  logic       lab_find_err,
+  input  logic       ref_ok,
   input  logic       gw_counts_valid,
   input  logic [9:0] gw_occ_dmrs,
   input  logic [9:0] gw_match_dmrs,
@@ -32,7 +33,8 @@ module rgm_numerology (
   output logic       nsb_switch,
   output logic [1:0] num_state,
   output logic [9:0] num_occ,
-  output logic [9:0] num_match
+  output logic [9:0] num_match,
+  output logic       timer_due
 );
 
   typedef enum logic [1:0] {
@@ -88,7 +90,6 @@ module rgm_numerology (
   logic [17:0]   slot_limit;
   logic [17:0]   slot_back;
   logic [17:0]   slot_timer;
-  logic          timer_due;
   logic          timer_expired;
   logic [17:0]   limit_30khz;
   logic [17:0]   limit_sum;
@@ -269,7 +270,8 @@ module rgm_numerology (
   // A marker error on the edge of fe_slot_end belongs to the ending slot, one
   // between a slot end and the next slot start to the next slot. A find error
   // belongs to the ended slot until its counts have arrived, since labels
-  // lag the PRBs by several cycles.
+  // lag the PRBs by several cycles. A slot whose references were not valid
+  // ends as an error slot, so that the tracker does not count it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slot_open <= 1'b0;
@@ -297,7 +299,7 @@ module rgm_numerology (
       end
 
       if (fe_slot_end) begin
-        ended_error <= slot_error || fe_marker_err || lab_find_err;
+        ended_error <= slot_error || fe_marker_err || lab_find_err || !ref_ok;
       end else if (lab_find_err && counts_pending) begin
         ended_error <= 1'b1;
       end
diff --git a/tb/holyoke_rgm_tb.sv b/tb/holyoke_rgm_tb.sv
index a2e8002..144ecde 100644
--- a/tb/holyoke_rgm_tb.sv
+++ b/tb/holyoke_rgm_tb.sv
@@ -934,7 +934,7 @@ module holyoke_rgm_tb;
       test_name = "(none)";
       fail("plusargs", "no +test=NAME given");
     end
-    vector_dir = {"build/vectors/", test_name, "/"};
+    vector_dir = {"build/eco/vectors/", test_name, "/"};
     mbist_run = (test_name == "mbist");
     mbist_en = mbist_run;
     ready_held_run = 1'b1;
