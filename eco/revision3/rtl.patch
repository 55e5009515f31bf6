diff --git a/rtl/wpe.sv b/rtl/wpe.sv
index 634455e..8a4395c 100644
--- a/rtl/wpe.sv
+++ b/rtl/wpe.sv
@@ -89,7 +89,9 @@ module wpe (
   logic             wait_trigger;
   logic             underrun;
   logic             trigger_early;
-  logic [1:0]       status_clear;
+  logic             trigger_missed;
+  logic             playing;
+  logic [2:0]       status_clear;
 
   wpe_fill_parser u_fill_parser (
     .clk                (clk_smp_root),
@@ -126,6 +128,8 @@ module wpe (
     .wait_trigger       (wait_trigger),
     .underrun           (underrun),
     .trigger_early      (trigger_early),
+    .trigger_missed     (trigger_missed),
+    .playing            (playing),
     .status_clear       (status_clear)
   );
 
@@ -565,6 +569,7 @@ module wpe (
     .pipe_empty        (pipe_empty),
     .front_done        (front_done),
     .trigger           (trigger_pulse),
+    .playing           (playing),
     .status_clear      (status_clear),
     .smp_valid         (stage_smp_valid),
     .smp_data          (stage_smp_data),
@@ -573,7 +578,8 @@ module wpe (
     .armed             (armed),
     .wait_trigger      (wait_trigger),
     .underrun          (underrun),
-    .trigger_early     (trigger_early)
+    .trigger_early     (trigger_early),
+    .trigger_missed    (trigger_missed)
   );
 
   // SAMPLE PORT
diff --git a/rtl/wpe_fill_parser.sv b/rtl/wpe_fill_parser.sv
index 1fc0fe7..79fbef2 100644
--- a/rtl/wpe_fill_parser.sv
+++ b/rtl/wpe_fill_parser.sv
@@ -40,7 +40,9 @@ module wpe_fill_parser (
   input  logic             wait_trigger,
   input  logic             underrun,
   input  logic             trigger_early,
-  output logic [1:0]       status_clear          // bit 0 UNDERRUN, bit 1 TRIGGER_EARLY
+  input  logic             trigger_missed,
+  output logic             playing,
+  output logic [2:0]       status_clear          // bit 0 UNDERRUN, 1 TRIGGER_EARLY, 2 TRIGGER_MISSED
 );
 
   localparam logic [1:0] PACKET_SEGMENT  = 2'd0;
@@ -58,7 +60,7 @@ module wpe_fill_parser (
   localparam logic [1:0] READBACK_WAIT  = 2'd2;
   localparam logic [1:0] READBACK_SEND  = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5750_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h5750_4503;
 
   // PORT STAGE
   // Only the packet framing, the fill_ready decision and the soft reset
@@ -88,7 +90,6 @@ module wpe_fill_parser (
   logic [8:0]  register_address;     // bit 8 marks a run past the map
   logic [31:0] link_low;
   logic [7:0]  start_entry;
-  logic        playing;
 
   // RECORD STAGE
   logic [1:0]  record_kind;
@@ -337,9 +338,9 @@ module wpe_fill_parser (
   // the port samples them.
   always_ff @(posedge clk) begin
     if (rst) begin
-      status_clear <= 2'd0;
+      status_clear <= 3'd0;
     end else begin
-      status_clear <= {2{status_write}} & word_data[4:3];
+      status_clear <= {3{status_write}} & word_data[5:3];
     end
   end
 
@@ -519,7 +520,8 @@ module wpe_fill_parser (
   logic [31:0] register_value;
   logic [31:0] status_word;
 
-  assign status_word = {16'd0, seq_entry, 3'd0, trigger_early, underrun, wait_trigger, armed, playing};
+  assign status_word = {16'd0, seq_entry, 2'd0, trigger_missed, trigger_early, underrun,
+                        wait_trigger, armed, playing};
 
   always_comb begin
     case (readback_address[7:0])
diff --git a/rtl/wpe_output_stage.sv b/rtl/wpe_output_stage.sv
index d934d14..70e62f3 100644
--- a/rtl/wpe_output_stage.sv
+++ b/rtl/wpe_output_stage.sv
@@ -22,7 +22,8 @@ module wpe_output_stage (
   input  logic        pipe_empty,         // clk_h
   input  logic        front_done,         // clk_q
   input  logic        trigger,
-  input  logic [1:0]  status_clear,       // bit 0 UNDERRUN, bit 1 TRIGGER_EARLY
+  input  logic        playing,            // PLAYING, from the fill parser
+  input  logic [2:0]  status_clear,       // bit 0 UNDERRUN, 1 TRIGGER_EARLY, 2 TRIGGER_MISSED
 
   // EAST PORT
   output logic        smp_valid,
@@ -34,7 +35,8 @@ module wpe_output_stage (
   output logic        armed,
   output logic        wait_trigger,
   output logic        underrun,
-  output logic        trigger_early
+  output logic        trigger_early,
+  output logic        trigger_missed
 );
 
   logic reset;
@@ -104,6 +106,7 @@ module wpe_output_stage (
       wait_trigger    <= 1'b0;
       underrun        <= 1'b0;
       trigger_early   <= 1'b0;
+      trigger_missed  <= 1'b0;
       playing_end     <= 1'b0;
       smp_valid       <= 1'b0;
       smp_data        <= 64'd0;
@@ -134,6 +137,14 @@ module wpe_output_stage (
         trigger_early <= 1'b0;
       end
 
+      // PLAYING is the fill parser's register and rises long before the first
+      // word reaches this stage, so a trigger in between also counts as missed.
+      if (trigger && playing && !wait_trigger) begin
+        trigger_missed <= 1'b1;
+      end else if (status_clear[2]) begin
+        trigger_missed <= 1'b0;
+      end
+
       // port registers
       smp_valid  <= send && !port_close;
       smp_data   <= send && !port_close ? word_data : 64'd0;
