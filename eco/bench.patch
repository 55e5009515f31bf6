diff --git a/tb/wpe_tb.sv b/tb/wpe_tb.sv
index 3844d6b..f095d74 100644
--- a/tb/wpe_tb.sv
+++ b/tb/wpe_tb.sv
@@ -25,6 +25,11 @@ module wpe_tb;
   localparam logic [7:0] OP_END          = 8'h0F;
   localparam logic [7:0] OP_WAIT_COUNT   = 8'h10;
   localparam logic [7:0] OP_SCAN_READ    = 8'h11;
+  localparam logic [7:0] OP_FILL_TRIGGER = 8'h12;
+  localparam logic [7:0] OP_GAP_MARK     = 8'h13;
+  localparam logic [7:0] OP_FILL_GAP     = 8'h14;
+  localparam logic [7:0] OP_MARK         = 8'h15;
+  localparam logic [7:0] OP_CHECK_EDGE   = 8'h16;
 
   localparam int F_FIRST      = 0;
   localparam int F_LAST       = 1;
@@ -112,6 +117,7 @@ module wpe_tb;
   bit         loaded         = 1'b0;
   bit         trace          = 1'b0;
   string      test_name      = "";
+  string      cases_dir      = "tests/cases";
 
   // SHARED STATE
   int unsigned edge_count = 0;
@@ -133,6 +139,7 @@ module wpe_tb;
   bit  soft_active       = 1'b0;
   bit  soft_trigger      = 1'b0;
   int  soft_write_edge   = 0;
+  int  soft_end_edge     = -1;  // first transfer after the last soft reset
   int  trig_edge_off     = -1;
 
   // readback port
@@ -164,6 +171,13 @@ module wpe_tb;
   int  stretch_last  [0:15];
   int  stretch_words [0:15];
 
+  // gap alignment
+  int  first_word_edge  = -1;
+  int  last_gap_edge    = -1;  // sampled edge of the last word missing in the playback
+  int  finished_gap     = -1;  // the same for the last finished playback, from its first word
+  int  gap_reference    = -1;
+  int  mark_edge        = -1;
+
   task automatic fail(input string reason);
     if (!failed) begin
       failed = 1'b1;
@@ -193,7 +207,8 @@ module wpe_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME given");
     end else begin
-      base = {"tests/cases/", test_name};
+      void'($value$plusargs("cases=%s", cases_dir));
+      base = {cases_dir, "/", test_name};
       params[0] = 32'h0;
       params[1] = 32'h0;
       params[2] = 32'h0;
@@ -274,7 +289,8 @@ module wpe_tb;
     // soft reset window
     if (soft_active && n > soft_write_edge) begin
       if (fill_ready === 1'b1) begin
-        soft_active = 1'b0;
+        soft_active   = 1'b0;
+        soft_end_edge = n;
         if (trace) $display("%0d: soft reset written at %0d ends", n, soft_write_edge);
         if (phase_of(n) != 1)
           fail($sformatf("first transfer after a soft reset on clk_q phase %0d, not 1",
@@ -338,7 +354,10 @@ module wpe_tb;
     end else begin
       if (smp_data !== 64'h0 || smp_marker !== 4'h0)
         fail("smp_data or smp_marker not 0 while smp_valid is low");
-      if (in_playback) gap_run++;
+      if (in_playback) begin
+        gap_run++;
+        last_gap_edge = n;
+      end
     end
   endtask
 
@@ -387,6 +406,8 @@ module wpe_tb;
       gap_total        = 0;
       current_playback++;
       playback_words   = 0;
+      first_word_edge  = n;
+      last_gap_edge    = -1;
       loop_count       = 1;
       for (int k = 0; k < 512; k++) new_seen[k] = 1'b0;
     end else if (gap_run > 0) begin
@@ -446,7 +467,8 @@ module wpe_tb;
       loop_limit  = row[111:96];
     end
     if (flags[F_LAST]) begin
-      in_playback = 1'b0;
+      in_playback  = 1'b0;
+      finished_gap = last_gap_edge < 0 ? -1 : last_gap_edge - first_word_edge;
       if (flags[F_MUST_GAP]) begin
         if (gap_total == 0)
           fail("no word came late although the rate bound is broken");
@@ -521,6 +543,32 @@ module wpe_tb;
     pc++;
   endtask
 
+  // ALIGNED FILL WORD
+  // Both edges are planned before the port answers, so a word that is not taken
+  // at its edge fails the run rather than slide against the trigger.
+  task automatic fill_at(input reg [23:0] a, input reg [31:0] b, input int target,
+                         input int trigger_target, input string what);
+    int last;
+    last = target > trigger_target ? target : trigger_target;
+    if (edge_count + 1 > target || (trigger_target >= 0 && edge_count + 1 > trigger_target))
+      fail($sformatf("%s planned for edge %0d, which has passed", what, target));
+    if (trig_in !== 1'b0) fail($sformatf("trig_in high before the %s", what));
+    fill_data = b;
+    fill_type = a[1:0];
+    fill_last = a[2];
+    while (edge_count + 1 <= last && !failed) begin
+      fill_valid  = edge_count + 1 == target;
+      trig_script = edge_count + 1 == trigger_target;
+      tick();
+    end
+    fill_valid  = 1'b0;
+    trig_script = 1'b0;
+    if (trace) $display("%0d: %s %08h at %0d, trigger at %0d", edge_count, what, b, target,
+                        trigger_target);
+    if (last_transfer_edge != target)
+      fail($sformatf("%s not taken at edge %0d", what, target));
+  endtask
+
   // SCAN CAPTURE
   // clk_smp stops low and scan_mode changes only while scan_clk is low, so no
   // root sees a short pulse. With scan_en at 0 every register then takes its
@@ -579,6 +627,9 @@ module wpe_tb;
     reg [31:0] pending_mask;
     int        waited;
     int        stall;
+    int        offset;
+    int        reference;
+    int        seen;
     pc = 0;
     last_readback = 32'h0;
     pending_mask  = 32'hFFFF_FFFF;
@@ -722,6 +773,56 @@ module wpe_tb;
 
         OP_SCAN_READ: scan_read(b, a[7:0], pc);
 
+        OP_FILL_TRIGGER: begin
+          offset = $signed(a[15:8]);
+          waited = 0;
+          while (fill_ready !== 1'b1 && !failed) begin
+            tick();
+            if (++waited > 100) fail("fill port not free for an aligned word");
+          end
+          reference = edge_count + 1 + (offset < 0 ? -offset : 0);
+          fill_at(a, b, reference, reference + offset, "word aimed at a trigger");
+        end
+
+        OP_FILL_GAP: begin
+          offset = $signed(a[15:8]);
+          waited = 0;
+          while (current_playback < int'(a[23:16]) && !failed) begin
+            tick();
+            if (++waited > WAIT_LIMIT) fail("playback did not start");
+          end
+          if (gap_reference < 0) fail("no reference gap recorded");
+          fill_at(a, b, first_word_edge + gap_reference + offset, -1, "word aimed at a gap");
+        end
+
+        // Reference playback first, then its replays, which must keep the last
+        // gap on the same edge for an aimed word to mean anything.
+        OP_GAP_MARK: begin
+          if (finished_gap < 0) fail("playback finished without a gap");
+          if (!a[0]) begin
+            gap_reference = finished_gap;
+            if (trace) $display("%0d: last gap at first word + %0d", edge_count, finished_gap);
+          end else if (finished_gap != gap_reference) begin
+            fail($sformatf("last gap at first word + %0d, the reference had + %0d", finished_gap,
+                           gap_reference));
+          end
+        end
+
+        OP_MARK: mark_edge = last_transfer_edge;
+
+        OP_CHECK_EDGE: begin
+          case (a[1:0])
+            2'd0:    reference = e0;
+            2'd1:    reference = soft_end_edge;
+            2'd2:    reference = soft_write_edge;
+            default: reference = edge_count;
+          endcase
+          seen = a[2] ? mark_edge : last_transfer_edge;
+          if (seen - reference != $signed(b))
+            fail($sformatf("fill word at reference %0d %0d, expected %0d", a[1:0],
+                           seen - reference, $signed(b)));
+        end
+
         OP_END: begin
           repeat (8) tick();
           if (sample_index != sample_total)
