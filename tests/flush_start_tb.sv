`timescale 1ns/1ps

// The four-state run of xprop_tb with the FRL and DP clocks started only after
// the core reset ends. Both flush leaders must then leave flush with known
// request phases, and both followers' phases must be known.
module flush_start_tb;
  xprop_tb #(.LATE_PHY(1'b1)) u_bench ();

  final begin
    logic [5:0] state;
    state = {u_bench.dut.u_lane_buffer.u_leader.flushing, u_bench.dut.u_lane_buffer.u_leader.req_phase,
             u_bench.dut.u_lane_buffer.u_follower.ack_phase,
             u_bench.dut.u_dp_tx.u_write.u_flush_leader.flushing, u_bench.dut.u_dp_tx.u_write.u_flush_leader.req_phase,
             u_bench.dut.u_dp_tx.u_read.u_flush_follower.ack_phase};
    if ($isunknown(state) || state[5] || state[2]) begin
      $display("FAIL flush_start: lane buffer flushing %b, req_phase %b, ack_phase %b; interleave buffer flushing %b, req_phase %b, ack_phase %b",
               state[5], state[4], state[3], state[2], state[1], state[0]);
    end else begin
      $display("PASS flush_start: both crossings out of flush with known phases after a late FRL and DP clock start");
    end
  end
endmodule
