diff -ruN a/rtl/pme_pm_engine.sv b/rtl/pme_pm_engine.sv
--- a/rtl/pme_pm_engine.sv
+++ b/rtl/pme_pm_engine.sv
@@ -151,6 +151,7 @@
   logic        staged_wake;
   logic        wake_replace;
   logic        head_replaced;
+  logic        own_evict;
   logic [12:0] head_entry;
   logic        presenting;
   logic [12:0] popped_entry;
@@ -559,7 +560,7 @@
   end
 
   // Queue messages to the far end in order
-  // A message equal to the last one still queued is merged into it, and a message
+  // A message equal to the last one still queued is merged into it, and an answer
   // that finds the queue full is dropped. Neither happens with a far end that keeps
   // one request of its own outstanding.
   assign head_entry   = queue[queue_head];
@@ -580,6 +581,12 @@
   assign wake_replace  = staged_wake && (wake_queued != 4'd0);
   assign head_replaced = staged_wake && (queue_count != 3'd0) && (head_entry[12:10] == MESSAGE_WAKE_REQUEST);
 
+  // Write an own message that finds the queue full over the newest entry
+  // The engine's messages then always take a place, and the answer that held the newest entry is lost. A far end
+  // with several requests outstanding recovers it by sending its request again. A wake request with one already
+  // queued replaces that one instead.
+  assign own_evict = staged && (queue_count == 3'd4) && !wake_replace;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       queue_head  <= 2'd0;
@@ -602,14 +609,14 @@
     if (reset) begin
       queue[0] <= {MESSAGE_WAKE_REQUEST, 2'd0, 8'd1};
     end
-    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0])) begin
+    else if ((queue_write && (queue_tail == 2'd0)) || (wake_replace && wake_queued[0]) || (own_evict && (queue_tail == 2'd1))) begin
       queue[0] <= push_entry;
     end
   end
 
   for (genvar i = 1; i < 4; i++) begin : g_queue
     always_ff @(posedge clk) begin
-      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i])) begin
+      if ((queue_write && (queue_tail == 2'(i))) || (wake_replace && wake_queued[i]) || (own_evict && (queue_tail == 2'(i + 1)))) begin
         queue[i] <= push_entry;
       end
     end
diff -ruN a/rtl/pme_register_file.sv b/rtl/pme_register_file.sv
--- a/rtl/pme_register_file.sv
+++ b/rtl/pme_register_file.sv
@@ -52,7 +52,9 @@
   output logic [79:0] timer_limit
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D0001;
+  // Identify the block, with the metal revision in bits 15:12
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h504D, METAL_REVISION, 12'h001};
 
   localparam logic [7:0]  DEFAULT_P_HDR    = 8'h40;
   localparam logic [11:0] DEFAULT_P_DATA   = 12'h200;
