diff --git a/tb/wpe_tb.sv b/tb/wpe_tb.sv
index f095d74..0435367 100644
--- a/tb/wpe_tb.sv
+++ b/tb/wpe_tb.sv
@@ -30,6 +30,8 @@ module wpe_tb;
   localparam logic [7:0] OP_FILL_GAP     = 8'h14;
   localparam logic [7:0] OP_MARK         = 8'h15;
   localparam logic [7:0] OP_CHECK_EDGE   = 8'h16;
+  localparam logic [7:0] OP_WORD_TRIGGER = 8'h17;
+  localparam logic [7:0] OP_CHECK_WORDS  = 8'h18;
 
   localparam int F_FIRST      = 0;
   localparam int F_LAST       = 1;
@@ -170,6 +172,7 @@ module wpe_tb;
   int  stretch_first [0:15];
   int  stretch_last  [0:15];
   int  stretch_words [0:15];
+  int  sample_edge      = -1;  // edge of the last sample word compared
 
   // gap alignment
   int  first_word_edge  = -1;
@@ -481,6 +484,7 @@ module wpe_tb;
     sample_index++;
     words_seen++;
     playback_words++;
+    sample_edge = n;
   endtask
 
   // SCRIPT
@@ -823,6 +827,31 @@ module wpe_tb;
                            seen - reference, $signed(b)));
         end
 
+        OP_WORD_TRIGGER: begin
+          waited = 0;
+          while (sample_index <= b && !failed) begin
+            tick();
+            if (++waited > WAIT_LIMIT) fail($sformatf("sample word %0d did not come", b));
+          end
+          seen      = sample_edge;
+          reference = seen + a[7:0];
+          if (edge_count + 1 > reference || trig_in !== 1'b0)
+            fail($sformatf("trigger after sample word %0d cannot be placed at edge %0d", b,
+                           reference));
+          while (edge_count + 1 < reference && !failed) tick();
+          trig_script = 1'b1;
+          tick();
+          trig_script = 1'b0;
+          tick();
+          if (trace) $display("%0d: trigger at %0d, sample word %0d at %0d", edge_count,
+                              reference, b, seen);
+        end
+
+        OP_CHECK_WORDS: begin
+          if (sample_index != b)
+            fail($sformatf("%0d sample words so far, expected %0d", sample_index, b));
+        end
+
         OP_END: begin
           repeat (8) tick();
           if (sample_index != sample_total)
