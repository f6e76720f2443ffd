--- a/rtl/rte_planner_parser.sv
+++ b/rtl/rte_planner_parser.sv
@@ -27,6 +27,7 @@
   output logic [3:0]  response_status,
   output logic [8:0]  response_count,
   output logic [8:0]  pool_size,
+  output logic        pool_exceeded,
   output logic        packet_cut
 );
 
@@ -122,6 +123,15 @@
 
   assign pool_size = pool;
 
+  // block pointer at or past the pool size, sticky
+  always_ff @(posedge clk_core) begin
+    if (!rst_n) begin
+      pool_exceeded <= 1'b0;
+    end else if (record_push && {1'b0, beat_data[REC_BLOCK_LSB +: 8]} >= pool) begin
+      pool_exceeded <= 1'b1;
+    end
+  end
+
   // packet header
   always_ff @(posedge clk_core) begin
     if (header_take) begin
--- a/rtl/rte_planner_response.sv
+++ b/rtl/rte_planner_response.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]  dropped_count,
   input  logic        diverged,
   input  logic [8:0]  pool_size,
+  input  logic        pool_exceeded,
   output logic        ready,
   output logic [3:0]  write_gray,
   input  logic [3:0]  read_gray,
@@ -58,14 +59,14 @@
     end
   end
 
-  // reserved bit, rewired to a spare flop in revision B
+  // the tie is kept unloaded, because the metal-only change leaves every cell in place
   (* keep *) TIELOx1_ASAP7_75t_R u_reserved_tie (
     .L (reserved_tie)
   );
 
   always_ff @(posedge clk_core) begin
     if (request) begin
-      reserved <= reserved_tie;
+      reserved <= pool_exceeded;
     end
   end
 
--- a/rtl/rte_planner.sv
+++ b/rtl/rte_planner.sv
@@ -83,6 +83,7 @@
   logic         diverged;
   logic         packet_cut;
   logic [8:0]   pool_size;
+  logic         pool_exceeded;
 
   logic [1:0]   log_enable;
   logic         log_write;
@@ -269,6 +270,7 @@
     .response_status  (response_status),
     .response_count   (response_count),
     .pool_size        (pool_size),
+    .pool_exceeded    (pool_exceeded),
     .packet_cut       (packet_cut)
   );
 
@@ -387,6 +389,7 @@
     .dropped_count  (dropped_count),
     .diverged       (diverged),
     .pool_size      (pool_size),
+    .pool_exceeded  (pool_exceeded),
     .ready          (response_ready),
     .write_gray     (response_write_gray),
     .read_gray      (response_read_gray),
