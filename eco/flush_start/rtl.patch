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
