--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -54,7 +54,7 @@
 
   // base-layer release 2.1, and the metal revision on top of it
   localparam logic [7:0] BASE_RELEASE   = 8'h21;
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   localparam int EVENT_DROP          = 0;
   localparam int EVENT_UNCORRECTABLE = 1;
--- a/rtl/flush_follower.sv
+++ b/rtl/flush_follower.sv
@@ -24,14 +24,22 @@
   );
 
   // resetting tells the leader to ignore ack_phase, which holds a value from
-  // before the reset until the first edge after it. resetting rises alone on
-  // the first edge in, and ack, need and ack_phase change in reset or on the
-  // first edge out only while it is high. ack_phase changes only while ack is
-  // low and ack only while ack_phase holds.
+  // before the reset until the first edge after it. The reset sets it at once,
+  // so that the leader can set its phase before this clock has run, and it
+  // falls one edge after the first edge out. ack, need and ack_phase change in
+  // reset or on the first edge out only while it is high. ack_phase changes
+  // only while ack is low and ack only while ack_phase holds.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      resetting <= 1'b1;
+    end else begin
+      resetting <= was_reset;
+    end
+  end
+
   always_ff @(posedge clk) begin
     was_reset <= !rst_n;
     if (!rst_n) begin
-      resetting    <= 1'b1;
       was_flushing <= 1'b1;
       if (resetting) begin
         need       <= 1'b1;
@@ -42,8 +50,6 @@
       ack_phase    <= req_phase_seen;
       was_flushing <= flushing;
     end else begin
-      resetting <= 1'b0;
-
       // ack waits for need to clear, so the leader cannot release while
       // this side still sees the core in reset; need clears only on a request
       // phase that changed after the reset, so that a new request answers it
