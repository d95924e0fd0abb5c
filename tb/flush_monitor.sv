`timescale 1ns/1ps

// Checks of the two crossing flushes, on signals taken by hierarchical reference from the DUT.
//
// (b) Pointer copies. A copy of the other side's count never decreases across an edge of its clock unless
//     its side is cleared before or after that edge. "After" is needed by design: a neighbour reset clears
//     the neighbour's count and reaches the leader through the same two synchronizer stages as the reset
//     flag, so the cleared count and the start of the leader's flush can arrive at one edge.
//       lane buffer:       core side u_read.arrivals (cleared by u_read.clear),
//                          FRL side u_write.read_count (cleared by !frl_rst_n || frl_flushing)
//       interleave buffer: DP side u_read.write_count_q (cleared by !dp_rst_n || u_read.flushing),
//                          core side u_write.read_count_q (cleared by !core_rst_n || ib_flush)
//     Counts are 11 bits and wrap: a step back of 1 to 1023 counts as a decrease.
//
// (c) Moving data during the other side's flush. The leader (core side) is "in flush" for this rule while
//     its synchronized reset is low or its state is REQUEST; in RELEASE the follower has already been told
//     to resume, and the four-phase handshake lets the follower move data before the leader leaves
//     RELEASE. The follower is "in flush" while its own flushing output is high (need, ack, req seen or its
//     reset). A side that moves data sees the other side's flush only through two synchronizer stages and
//     the register that acts on them, so:
//       a buffer access by one side at an edge of its clock is an error when the other side is in flush
//       and has been since before the third-last edge of the accessing side's clock, that is, when more
//       than WINDOW = 3 edges of the accessing clock have passed since the other side entered flush.
//     Accesses counted: FRL writes (ram_write) and core reads (ram_read with u_read.clear low) of the lane
//     buffer; core writes (ram_wen) and DP reads (ram_ren with the DP side neither in reset nor flushing)
//     of the interleave buffer. A core reset shows at once in the synchronized reset, so the write and read
//     windows after a core reset start at the port's fall even while the core root is stopped.
//
// (d) A REQUEST to RELEASE step of a leader is logged with the time of the acknowledge
// sample that it used, and is called stale when the follower's flag of the core reset rose after that
// acknowledge rose, or its need rose with or after it, so that the acknowledge answered a request from before
// the last core reset that the follower saw (the 1.0 hazard). With +flush_trace every change of the handshake signals is printed.
module flush_monitor (
  input logic        armed,
  input logic        core_rst_port_n,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        frl_clk,
  input logic        frl_rst_n,
  input logic        dp_clk,
  input logic        dp_rst_n,

  // lane buffer
  input logic [1:0]  lb_state,
  input logic        lb_completes,
  input logic        lb_answer,
  input logic [1:0]  lb_request,
  input logic        lb_ack_seen,
  input logic        lb_neighbour_in_reset,
  input logic        lb_ack,
  input logic        lb_need,
  input logic        lb_follower_flag,
  input logic        lb_req,
  input logic        lb_read_clear,
  input logic [10:0] lb_arrivals,
  input logic [3:0]  lb_ram_read,
  input logic        lb_frl_flushing,
  input logic [10:0] lb_frl_read_count,
  input logic        lb_ram_write,

  // interleave buffer
  input logic [1:0]  ib_state,
  input logic        ib_completes,
  input logic        ib_answer,
  input logic [1:0]  ib_request,
  input logic        ib_ack_seen,
  input logic        ib_neighbour_in_reset,
  input logic        ib_ack,
  input logic        ib_need,
  input logic        ib_follower_flag,
  input logic        core_root_enable,
  input logic        ib_req,
  input logic        ib_flush,
  input logic [10:0] ib_core_read_count,
  input logic        ib_ram_wen,
  input logic        ib_dp_flushing,
  input logic [10:0] ib_dp_write_count,
  input logic        ib_ram_ren
);
  localparam int WINDOW = 3;
  localparam int REPORT_LIMIT = 12;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  int errors = 0;
  int reports = 0;
  int lb_reads = 0, lb_writes = 0, ib_reads = 0, ib_writes = 0;
  int lb_late_reads = 0, lb_late_writes = 0, ib_late_reads = 0, ib_late_writes = 0;
  int lb_completions = 0, ib_completions = 0, lb_stale = 0, ib_stale = 0;
  int lb_min_request_edges = 1 << 30, ib_min_request_edges = 1 << 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("[%0.3f ns] check failed: flush: %s", $realtime, message);
  endfunction

  function automatic bit decreased(input logic [10:0] earlier, input logic [10:0] later);
    logic [10:0] back = earlier - later;
    return back != 11'd0 && back < 11'd1024;
  endfunction

  // the leader's flush for rule (c), and the follower's
  wire lb_leader_in_flush = !core_rst_n || lb_state == REQUEST;
  wire ib_leader_in_flush = !core_rst_n || ib_state == REQUEST;
  wire lb_frl_clear = !frl_rst_n || lb_frl_flushing;
  wire ib_dp_clear = !dp_rst_n || ib_dp_flushing;

  // edges of the accessing side's clock since the other side entered flush
  int frl_edges_since_lb_leader = 0;
  int core_edges_since_lb_follower = 0;
  int dp_edges_since_ib_leader = 0;
  int core_edges_since_ib_follower = 0;

  always @(posedge lb_leader_in_flush) frl_edges_since_lb_leader = 0;
  always @(posedge lb_frl_flushing) core_edges_since_lb_follower = 0;
  always @(posedge ib_leader_in_flush) dp_edges_since_ib_leader = 0;
  always @(posedge ib_dp_flushing) core_edges_since_ib_follower = 0;

  realtime last_core_fall = -1.0;
  realtime lb_ack_rise = -1.0;
  realtime ib_ack_rise = -1.0;
  always @(negedge core_rst_port_n) last_core_fall = $realtime;
  // when an answer rises, the time of the request sample that the follower acted on: its
  // synchronizer's second stage holds the sample of two follower edges before
  realtime lb_view [3] = '{-1.0, -1.0, -1.0};
  realtime ib_view [3] = '{-1.0, -1.0, -1.0};
  always @(posedge frl_clk) lb_view = '{lb_view[1], lb_view[2], $realtime};
  always @(posedge dp_clk) ib_view = '{ib_view[1], ib_view[2], $realtime};
  always @(posedge lb_answer) lb_ack_rise = lb_view[0];
  always @(posedge ib_answer) ib_ack_rise = ib_view[0];
  realtime lb_request_change = -1.0;
  realtime ib_request_change = -1.0;
  logic [1:0] lb_request_q = '0;
  logic [1:0] ib_request_q = '0;
  realtime last_core_edge = 0.0;

  realtime lb_flag_rise = -1.0;
  realtime ib_flag_rise = -1.0;
  always @(posedge lb_follower_flag) lb_flag_rise = $realtime;
  always @(posedge ib_follower_flag) ib_flag_rise = $realtime;
  realtime lb_need_rise = -1.0;
  realtime ib_need_rise = -1.0;
  always @(posedge lb_need) lb_need_rise = $realtime;
  always @(posedge ib_need) ib_need_rise = $realtime;

  bit trace = 0;
  initial trace = $test$plusargs("flush_trace");
  always @(core_rst_port_n, core_rst_n, core_root_enable, lb_state, lb_req, lb_ack, lb_need, lb_follower_flag,
           lb_frl_flushing, lb_read_clear, ib_state, ib_req, ib_ack, ib_need, ib_follower_flag, ib_dp_flushing)
    if (trace)
      $display("[%0.3f ns] trace: port %b rst %b gateB %b | LB state %0d req %b ack %b need %b flag %b frl_flush %b clear %b | IB state %0d req %b ack %b need %b flag %b dp_flush %b",
               $realtime, core_rst_port_n, core_rst_n, core_root_enable, lb_state, lb_req, lb_ack, lb_need,
               lb_follower_flag, lb_frl_flushing, lb_read_clear, ib_state, ib_req, ib_ack, ib_need,
               ib_follower_flag, ib_dp_flushing);

  // core clock: lane buffer reads and copy, interleave buffer writes and copy, leader diagnostics
  logic [10:0] lb_arrivals_q = '0;
  logic        lb_read_clear_q = 1'b1;
  logic [10:0] ib_core_read_count_q = '0;
  logic        ib_core_clear_q = 1'b1;
  bit          core_seen = 0;

  // what the leaders' synchronizers hold: the rise time of the acknowledge sampled, -2 for a low sample
  realtime lb_sample [2] = '{-2.0, -2.0};
  realtime ib_sample [2] = '{-2.0, -2.0};
  realtime lb_sample_time [2] = '{-1.0, -1.0};
  realtime ib_sample_time [2] = '{-1.0, -1.0};
  int lb_req_edges = 0, ib_req_edges = 0;
  bit lb_req_q = 0, ib_req_q = 0;

  task automatic leader_step(input string name, input logic completes, input realtime request_change, input int req_edges, input realtime used_rise,
                             input realtime used_time, input realtime flag_rise, input realtime need_rise, inout int completions,
                             inout int stale, inout int min_edges);
    if (core_rst_n && completes) begin
      bit is_stale = used_rise >= 0.0 && used_rise < request_change;
      completions++;
      if (req_edges < min_edges) min_edges = req_edges;
      if (is_stale) begin
        stale++;
        fail($sformatf("%s: a flush completes on an acknowledge that rose at %0.3f ns, before the request that it completes",
                       name, used_rise));
      end
      if (is_stale || req_edges <= 2)
        $display("[%0.3f ns] flush: %s leader completes on the acknowledge sampled at %0.3f ns (high since %0.3f ns; last core_rst_n fall %0.3f ns, seen by the follower at %0.3f ns), request high for %0d core edges%s",
                 $realtime, name, used_time, used_rise, last_core_fall, flag_rise, req_edges, is_stale ? ": STALE" : "");
    end
  endtask

  always @(posedge core_clk) begin
    // a request register changes only at a core edge, so a change seen at this edge was made at the last one
    if (lb_request != lb_request_q) lb_request_change = last_core_edge;
    if (ib_request != ib_request_q) ib_request_change = last_core_edge;
    lb_request_q = lb_request;
    ib_request_q = ib_request;
    last_core_edge = $realtime;
    if (armed && core_seen) begin
      // (b) core side copies
      if (!lb_read_clear_q && !lb_read_clear && decreased(lb_arrivals_q, lb_arrivals))
        fail($sformatf("lane buffer: core copy of the write count fell from %0d to %0d with the read side not cleared",
                       lb_arrivals_q, lb_arrivals));
      if (!ib_core_clear_q && core_rst_n && !ib_flush && decreased(ib_core_read_count_q, ib_core_read_count))
        fail($sformatf("interleave buffer: core copy of the read count fell from %0d to %0d outside a flush",
                       ib_core_read_count_q, ib_core_read_count));
    end
    if (lb_req && !lb_req_q) lb_req_edges = 0;
    if (ib_req && !ib_req_q) ib_req_edges = 0;
    if (lb_req) lb_req_edges++;
    if (ib_req) ib_req_edges++;
    if (armed) begin
      // (c) accesses at this edge, decided on values before it
      if (lb_frl_flushing) core_edges_since_lb_follower++;
      if (ib_dp_flushing) core_edges_since_ib_follower++;
      if (|lb_ram_read && !lb_read_clear) begin
        lb_reads++;
        if (lb_frl_flushing && core_edges_since_lb_follower > WINDOW) begin
          lb_late_reads++;
          fail($sformatf("lane buffer: core side reads %0d core edges after the FRL side entered flush",
                         core_edges_since_lb_follower));
        end
      end
      if (ib_ram_wen) begin
        ib_writes++;
        if (ib_dp_flushing && core_edges_since_ib_follower > WINDOW) begin
          ib_late_writes++;
          fail($sformatf("interleave buffer: core side writes %0d core edges after the DP side entered flush",
                         core_edges_since_ib_follower));
        end
      end
      // diagnostics of the leaders
      leader_step("lane buffer", lb_completes, lb_request_change, lb_req_edges, lb_sample[1],
                  lb_sample_time[1], lb_flag_rise, lb_need_rise, lb_completions, lb_stale, lb_min_request_edges);
      leader_step("interleave buffer", ib_completes, ib_request_change, ib_req_edges, ib_sample[1],
                  ib_sample_time[1], ib_flag_rise, ib_need_rise, ib_completions, ib_stale, ib_min_request_edges);
    end
    lb_req_q = lb_req;
    ib_req_q = ib_req;
    lb_sample[1] = lb_sample[0];
    lb_sample_time[1] = lb_sample_time[0];
    lb_sample[0] = lb_answer ? lb_ack_rise : -2.0;
    lb_sample_time[0] = $realtime;
    ib_sample[1] = ib_sample[0];
    ib_sample_time[1] = ib_sample_time[0];
    ib_sample[0] = ib_answer ? ib_ack_rise : -2.0;
    ib_sample_time[0] = $realtime;
    lb_arrivals_q = lb_arrivals;
    lb_read_clear_q = lb_read_clear;
    ib_core_read_count_q = ib_core_read_count;
    ib_core_clear_q = !core_rst_n || ib_flush;
    core_seen = 1;
  end

  // FRL clock: lane buffer writes and the FRL side's copy of the read count
  logic [10:0] lb_frl_read_count_q = '0;
  logic        lb_frl_clear_q = 1'b1;
  bit          frl_seen = 0;

  always @(posedge frl_clk) begin
    if (armed && frl_seen && !lb_frl_clear_q && !lb_frl_clear && decreased(lb_frl_read_count_q, lb_frl_read_count))
      fail($sformatf("lane buffer: FRL copy of the read count fell from %0d to %0d outside a flush",
                     lb_frl_read_count_q, lb_frl_read_count));
    if (armed) begin
      if (lb_leader_in_flush) frl_edges_since_lb_leader++;
      if (lb_ram_write) begin
        lb_writes++;
        if (lb_leader_in_flush && frl_edges_since_lb_leader > WINDOW) begin
          lb_late_writes++;
          fail($sformatf("lane buffer: FRL side writes %0d FRL edges after the core side entered flush",
                         frl_edges_since_lb_leader));
        end
      end
    end
    lb_frl_read_count_q = lb_frl_read_count;
    lb_frl_clear_q = lb_frl_clear;
    frl_seen = 1;
  end

  // DP clock: interleave buffer reads and the DP side's copy of the write count
  logic [10:0] ib_dp_write_count_q = '0;
  logic        ib_dp_clear_q = 1'b1;
  bit          dp_seen = 0;

  always @(posedge dp_clk) begin
    if (armed && dp_seen && !ib_dp_clear_q && !ib_dp_clear && decreased(ib_dp_write_count_q, ib_dp_write_count))
      fail($sformatf("interleave buffer: DP copy of the write count fell from %0d to %0d outside a flush",
                     ib_dp_write_count_q, ib_dp_write_count));
    if (armed) begin
      if (ib_leader_in_flush) dp_edges_since_ib_leader++;
      if (ib_ram_ren && !ib_dp_clear) begin
        ib_reads++;
        if (ib_leader_in_flush && dp_edges_since_ib_leader > WINDOW) begin
          ib_late_reads++;
          fail($sformatf("interleave buffer: DP side reads %0d DP edges after the core side entered flush",
                         dp_edges_since_ib_leader));
        end
      end
    end
    ib_dp_write_count_q = ib_dp_write_count;
    ib_dp_clear_q = ib_dp_clear;
    dp_seen = 1;
  end

  function automatic void report();
    $display("flush: lane buffer %0d FRL writes, %0d core reads, %0d flushes completed (%0d stale, fewest request edges %0d)",
             lb_writes, lb_reads, lb_completions, lb_stale, lb_min_request_edges);
    $display("flush: interleave buffer %0d core writes, %0d DP reads, %0d flushes completed (%0d stale, fewest request edges %0d)",
             ib_writes, ib_reads, ib_completions, ib_stale, ib_min_request_edges);
  endfunction
endmodule
