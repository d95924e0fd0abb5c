--- a/rtl/dp_tx.sv
+++ b/rtl/dp_tx.sv
@@ -18,6 +18,9 @@
 
   logic        flush_req;
   logic        flush_ack;
+  logic        flush_req_phase;
+  logic        flush_ack_phase;
+  logic        flush_resetting;
   logic        flush_need;
   logic [10:0] write_count_gray;
   logic [10:0] read_count_gray;
@@ -48,8 +51,11 @@
     .rst_n              (core_rst_n),
     .neighbour_in_reset (core_sees_dp_reset),
     .ack_async          (flush_ack),
+    .ack_phase_async    (flush_ack_phase),
     .need_async         (flush_need),
+    .resetting_async    (flush_resetting),
     .req                (flush_req),
+    .req_phase          (flush_req_phase),
     .flushing           (ib_flush),
     .ib_wr_valid        (ib_wr_valid),
     .ib_wr_tag          (ib_wr_tag),
@@ -68,8 +74,11 @@
     .rst_n              (dp_rst_n),
     .neighbour_in_reset (dp_sees_core_reset),
     .req_async          (flush_req),
+    .req_phase_async    (flush_req_phase),
     .ack                (flush_ack),
+    .ack_phase          (flush_ack_phase),
     .need               (flush_need),
+    .resetting          (flush_resetting),
     .write_count_async  (write_count_gray),
     .read_count_gray    (read_count_gray),
     .departure_gray     (departure_gray),
--- a/rtl/dp_tx_read.sv
+++ b/rtl/dp_tx_read.sv
@@ -4,8 +4,11 @@
   input  logic        neighbour_in_reset,
 
   input  logic        req_async,
+  input  logic        req_phase_async,
   output logic        ack,
+  output logic        ack_phase,
   output logic        need,
+  output logic        resetting,
 
   input  logic [10:0] write_count_async,
   output logic [10:0] read_count_gray,
@@ -93,8 +96,11 @@
     .rst_n              (rst_n),
     .neighbour_in_reset (neighbour_in_reset),
     .req_async          (req_async),
+    .req_phase_async    (req_phase_async),
     .ack                (ack),
+    .ack_phase          (ack_phase),
     .need               (need),
+    .resetting          (resetting),
     .flushing           (flushing)
   );
 
--- a/rtl/dp_tx_write.sv
+++ b/rtl/dp_tx_write.sv
@@ -4,8 +4,11 @@
   input  logic        neighbour_in_reset,
 
   input  logic        ack_async,
+  input  logic        ack_phase_async,
   input  logic        need_async,
+  input  logic        resetting_async,
   output logic        req,
+  output logic        req_phase,
   output logic        flushing,
 
   input  logic        ib_wr_valid,
@@ -47,8 +50,11 @@
     .rst_n              (rst_n),
     .neighbour_in_reset (neighbour_in_reset),
     .ack_async          (ack_async),
+    .ack_phase_async    (ack_phase_async),
     .need_async         (need_async),
+    .resetting_async    (resetting_async),
     .req                (req),
+    .req_phase          (req_phase),
     .flushing           (flushing)
   );
 
--- a/rtl/flush_follower.sv
+++ b/rtl/flush_follower.sv
@@ -3,35 +3,62 @@
   input  logic rst_n,
   input  logic neighbour_in_reset,
   input  logic req_async,
+  input  logic req_phase_async,
   output logic ack,
+  output logic ack_phase,
   output logic need,
+  output logic resetting,
   output logic flushing
 );
 
   logic req_seen;
+  logic req_phase_seen;
+  logic need_phase;
   logic was_flushing;
+  logic was_reset;
 
-  sync_bits #(.WIDTH(1)) u_req_sync (
+  sync_bits #(.WIDTH(2)) u_req_sync (
     .clk (clk),
-    .d   (req_async),
-    .q   (req_seen)
+    .d   ({req_phase_async, req_async}),
+    .q   ({req_phase_seen, req_seen})
   );
 
-  // ack waits for need to clear, so the leader cannot release while this
-  // side still sees the core in reset
+  // resetting tells the leader to ignore ack_phase, which holds a value from
+  // before the reset until the first edge after it. resetting rises alone on
+  // the first edge in, and ack, need and ack_phase change in reset or on the
+  // first edge out only while it is high. ack_phase changes only while ack is
+  // low and ack only while ack_phase holds.
   always_ff @(posedge clk) begin
+    was_reset <= !rst_n;
     if (!rst_n) begin
-      need         <= 1'b1;
-      ack          <= 1'b0;
+      resetting    <= 1'b1;
       was_flushing <= 1'b1;
+      if (resetting) begin
+        need       <= 1'b1;
+        need_phase <= req_phase_seen;
+        ack        <= 1'b0;
+      end
+    end else if (was_reset) begin
+      ack_phase    <= req_phase_seen;
+      was_flushing <= flushing;
     end else begin
+      resetting <= 1'b0;
+
+      // ack waits for need to clear, so the leader cannot release while
+      // this side still sees the core in reset; need clears only on a request
+      // phase that changed after the reset, so that a new request answers it
       if (neighbour_in_reset) begin
-        need <= 1'b1;
-      end else if (req_seen) begin
+        need       <= 1'b1;
+        need_phase <= req_phase_seen;
+      end else if (req_seen && req_phase_seen != need_phase) begin
         need <= 1'b0;
       end
-      ack          <= req_seen && !need && was_flushing;
+
+      ack          <= req_seen && !need && was_flushing && req_phase_seen == ack_phase;
       was_flushing <= flushing;
+      if (!ack) begin
+        ack_phase <= req_phase_seen;
+      end
     end
   end
 
--- a/rtl/flush_leader.sv
+++ b/rtl/flush_leader.sv
@@ -3,8 +3,11 @@
   input  logic rst_n,
   input  logic neighbour_in_reset,
   input  logic ack_async,
+  input  logic ack_phase_async,
   input  logic need_async,
+  input  logic resetting_async,
   output logic req,
+  output logic req_phase,
   output logic flushing
 );
 
@@ -14,37 +17,63 @@
     RELEASE = 2'd2
   } state_t;
 
-  state_t state;
-  state_t state_next;
-  logic   ack_seen;
-  logic   need_seen;
+  state_t     state;
+  state_t     state_next;
+  logic       ack_seen;
+  logic       ack_phase_seen;
+  logic       need_seen;
+  logic       resetting_seen;
+  logic       answered;
+  logic       renew;
+  logic       low_seen;
+  logic [1:0] request_age;
+  logic [4:0] neighbour_reset_edges;
+  logic       phase_set;
 
-  sync_bits #(.WIDTH(2)) u_handshake_sync (
+  sync_bits #(.WIDTH(4)) u_handshake_sync (
     .clk (clk),
-    .d   ({ack_async, need_async}),
-    .q   ({ack_seen, need_seen})
+    .d   ({resetting_async, ack_phase_async, ack_async, need_async}),
+    .q   ({resetting_seen, ack_phase_seen, ack_seen, need_seen})
   );
 
+  // An echo counts only if sampled after the phase last changed, and not
+  // while the other side is in reset, since ack_phase may then predate it.
+  assign answered = request_age[1] && !resetting_seen && ack_phase_seen == req_phase;
+
+  // An acknowledge completes a request only after a low sample taken since
+  // the phase changed. One that is high from the first sample is made to
+  // drop by a new phase, as is one that the other side cannot give because
+  // it waits for a phase change.
   always_comb begin
     state_next = state;
+    renew = 1'b0;
     case (state)
       RUN: begin
         if (neighbour_in_reset || need_seen) begin
           state_next = REQUEST;
+          renew = 1'b1;
         end
       end
       REQUEST: begin
-        if (ack_seen && !neighbour_in_reset) begin
-          state_next = RELEASE;
+        if (answered) begin
+          if (need_seen || (ack_seen && !low_seen)) begin
+            renew = 1'b1;
+          end else if (ack_seen && !neighbour_in_reset) begin
+            state_next = RELEASE;
+          end
         end
       end
       RELEASE: begin
-        if (!ack_seen) begin
+        if (neighbour_in_reset || need_seen) begin
+          state_next = REQUEST;
+          renew = 1'b1;
+        end else if (!ack_seen) begin
           state_next = RUN;
         end
       end
       default: begin
         state_next = REQUEST;
+        renew = 1'b1;
       end
     endcase
   end
@@ -52,11 +81,39 @@
   // req is a register of its own so that the crossing sees no decode glitch
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state <= REQUEST;
-      req   <= 1'b1;
+      state       <= REQUEST;
+      req         <= 1'b1;
+      request_age <= 2'd0;
+      low_seen    <= 1'b0;
     end else begin
       state <= state_next;
       req   <= (state_next == REQUEST);
+      if (renew || phase_set || state_next != REQUEST) begin
+        request_age <= 2'd0;
+        low_seen    <= 1'b0;
+      end else begin
+        request_age <= {request_age[0], 1'b1};
+        if (request_age[1] && !ack_seen) begin
+          low_seen <= 1'b1;
+        end
+      end
+    end
+  end
+
+  // The phase changes only on an echo of the current one, and a reset of
+  // this side alone keeps it, so that no older acknowledge can carry the new
+  // phase. It is set to 0 on the sixth edge at which both the other side's
+  // reset port and its resetting level are seen, which gives it a value at
+  // power-up. The port is needed too, because resetting can still be seen for
+  // a few edges after the other side has left reset and reloaded ack_phase.
+  assign phase_set = neighbour_in_reset && resetting_seen && neighbour_reset_edges[4];
+
+  always_ff @(posedge clk) begin
+    neighbour_reset_edges <= (neighbour_in_reset && resetting_seen) ? {neighbour_reset_edges[3:0], 1'b1} : 5'd0;
+    if (phase_set) begin
+      req_phase <= 1'b0;
+    end else if (rst_n && renew) begin
+      req_phase <= !req_phase;
     end
   end
 
--- a/rtl/lane_buffer.sv
+++ b/rtl/lane_buffer.sv
@@ -21,6 +21,9 @@
 
     logic        flush_req;
     logic        flush_ack;
+    logic        flush_req_phase;
+    logic        flush_ack_phase;
+    logic        flush_resetting;
     logic        flush_need;
     logic        frl_flushing;
 
@@ -41,8 +44,11 @@
         .rst_n              (frl_rst_n),
         .neighbour_in_reset (frl_sees_core_reset),
         .req_async          (flush_req),
+        .req_phase_async    (flush_req_phase),
         .ack                (flush_ack),
+        .ack_phase          (flush_ack_phase),
         .need               (flush_need),
+        .resetting          (flush_resetting),
         .flushing           (frl_flushing)
     );
 
@@ -72,8 +78,11 @@
         .rst_n              (core_rst_n),
         .neighbour_in_reset (core_sees_frl_reset),
         .ack_async          (flush_ack),
+        .ack_phase_async    (flush_ack_phase),
         .need_async         (flush_need),
+        .resetting_async    (flush_resetting),
         .req                (flush_req),
+        .req_phase          (flush_req_phase),
         .flushing           (lb_flush)
     );
 
--- a/tb/flush_probe.svh
+++ b/tb/flush_probe.svh
@@ -10,12 +10,12 @@
     .dp_clk                (dut.dp_clk),
     .dp_rst_n              (dut.dp_rst_n),
     .lb_state              (dut.u_lane_buffer.u_leader.state),
-    .lb_answer             (dut.u_lane_buffer.flush_ack),
-    .lb_request            ({1'b0, dut.u_lane_buffer.flush_req}),
+    .lb_answer             (dut.u_lane_buffer.flush_ack && dut.u_lane_buffer.flush_ack_phase == dut.u_lane_buffer.flush_req_phase),
+    .lb_request            ({dut.u_lane_buffer.flush_req_phase, dut.u_lane_buffer.flush_req}),
     .lb_completes          (dut.u_lane_buffer.u_leader.state == 2'd1 && dut.u_lane_buffer.u_leader.state_next == 2'd2),
     .lb_ack_seen           (dut.u_lane_buffer.u_leader.ack_seen),
     .lb_neighbour_in_reset (dut.u_lane_buffer.u_leader.neighbour_in_reset),
-    .lb_ack                (dut.u_lane_buffer.flush_ack),
+    .lb_ack                (dut.u_lane_buffer.flush_ack && dut.u_lane_buffer.flush_ack_phase == dut.u_lane_buffer.flush_req_phase),
     .lb_need               (dut.u_lane_buffer.flush_need),
     .lb_follower_flag      (dut.frl_sees_core_reset),
     .lb_req                (dut.u_lane_buffer.flush_req),
@@ -26,12 +26,12 @@
     .lb_frl_read_count     (dut.u_lane_buffer.u_write.read_count),
     .lb_ram_write          (dut.u_lane_buffer.ram_write),
     .ib_state              (dut.u_dp_tx.u_write.u_flush_leader.state),
-    .ib_answer             (dut.u_dp_tx.flush_ack),
-    .ib_request            ({1'b0, dut.u_dp_tx.flush_req}),
+    .ib_answer             (dut.u_dp_tx.flush_ack && dut.u_dp_tx.flush_ack_phase == dut.u_dp_tx.flush_req_phase),
+    .ib_request            ({dut.u_dp_tx.flush_req_phase, dut.u_dp_tx.flush_req}),
     .ib_completes          (dut.u_dp_tx.u_write.u_flush_leader.state == 2'd1 && dut.u_dp_tx.u_write.u_flush_leader.state_next == 2'd2),
     .ib_ack_seen           (dut.u_dp_tx.u_write.u_flush_leader.ack_seen),
     .ib_neighbour_in_reset (dut.u_dp_tx.u_write.u_flush_leader.neighbour_in_reset),
-    .ib_ack                (dut.u_dp_tx.flush_ack),
+    .ib_ack                (dut.u_dp_tx.flush_ack && dut.u_dp_tx.flush_ack_phase == dut.u_dp_tx.flush_req_phase),
     .ib_need               (dut.u_dp_tx.flush_need),
     .ib_follower_flag      (dut.dp_sees_core_reset),
     .core_root_enable      (dut.u_clock_control.enable_b),
