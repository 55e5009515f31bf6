diff --git a/rtl/wpe.sv b/rtl/wpe.sv
index c64cf53..634455e 100644
--- a/rtl/wpe.sv
+++ b/rtl/wpe.sv
@@ -89,6 +89,7 @@ module wpe (
   logic             wait_trigger;
   logic             underrun;
   logic             trigger_early;
+  logic [1:0]       status_clear;
 
   wpe_fill_parser u_fill_parser (
     .clk                (clk_smp_root),
@@ -124,7 +125,8 @@ module wpe (
     .armed              (armed),
     .wait_trigger       (wait_trigger),
     .underrun           (underrun),
-    .trigger_early      (trigger_early)
+    .trigger_early      (trigger_early),
+    .status_clear       (status_clear)
   );
 
   // WRITE GATHERER
@@ -563,6 +565,7 @@ module wpe (
     .pipe_empty        (pipe_empty),
     .front_done        (front_done),
     .trigger           (trigger_pulse),
+    .status_clear      (status_clear),
     .smp_valid         (stage_smp_valid),
     .smp_data          (stage_smp_data),
     .smp_marker        (stage_smp_marker),
diff --git a/rtl/wpe_fill_parser.sv b/rtl/wpe_fill_parser.sv
index f4e88be..1fc0fe7 100644
--- a/rtl/wpe_fill_parser.sv
+++ b/rtl/wpe_fill_parser.sv
@@ -39,7 +39,8 @@ module wpe_fill_parser (
   input  logic             armed,
   input  logic             wait_trigger,
   input  logic             underrun,
-  input  logic             trigger_early
+  input  logic             trigger_early,
+  output logic [1:0]       status_clear          // bit 0 UNDERRUN, bit 1 TRIGGER_EARLY
 );
 
   localparam logic [1:0] PACKET_SEGMENT  = 2'd0;
@@ -57,7 +58,7 @@ module wpe_fill_parser (
   localparam logic [1:0] READBACK_WAIT  = 2'd2;
   localparam logic [1:0] READBACK_SEND  = 2'd3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5750_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h5750_4502;
 
   // PORT STAGE
   // Only the packet framing, the fill_ready decision and the soft reset
@@ -267,6 +268,7 @@ module wpe_fill_parser (
   logic field_register;
   logic start_write;
   logic entry_write;
+  logic status_write;
 
   assign field_header    = word_valid & word_header;
   assign field_bank      = word_valid & ~word_header & (word_kind == PACKET_SEGMENT);
@@ -275,6 +277,7 @@ module wpe_fill_parser (
   assign field_register  = word_valid & ~word_header & (word_kind == PACKET_REGISTER);
   assign start_write     = field_register & (register_address == 9'd0) & word_data[0] & ~word_data[1] & ~playing;
   assign entry_write     = field_register & (register_address == 9'd1);
+  assign status_write    = field_register & (register_address == 9'd2);
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -328,6 +331,18 @@ module wpe_fill_parser (
     end
   end
 
+  // STATUS CLEAR
+  // One register here and none on the way to the output stage, so that a
+  // clear reaches the flags one cycle before a readback that follows it on
+  // the port samples them.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      status_clear <= 2'd0;
+    end else begin
+      status_clear <= {2{status_write}} & word_data[4:3];
+    end
+  end
+
   // RECORD STAGE
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/wpe_output_stage.sv b/rtl/wpe_output_stage.sv
index 5756845..d934d14 100644
--- a/rtl/wpe_output_stage.sv
+++ b/rtl/wpe_output_stage.sv
@@ -22,6 +22,7 @@ module wpe_output_stage (
   input  logic        pipe_empty,         // clk_h
   input  logic        front_done,         // clk_q
   input  logic        trigger,
+  input  logic [1:0]  status_clear,       // bit 0 UNDERRUN, bit 1 TRIGGER_EARLY
 
   // EAST PORT
   output logic        smp_valid,
@@ -121,11 +122,16 @@ module wpe_output_stage (
         between <= 1'b0;
       end
 
+      // A flag set and cleared in one cycle stays set.
       if (between && !send && !wait_trigger) begin
         underrun <= 1'b1;
+      end else if (status_clear[0]) begin
+        underrun <= 1'b0;
       end
       if (trigger && wait_trigger && !armed) begin
         trigger_early <= 1'b1;
+      end else if (status_clear[1]) begin
+        trigger_early <= 1'b0;
       end
 
       // port registers
