`timescale 1ns/1ps

// The start of flush_start_tb, judged when the power-up register reads begin,
// before the bench resets any domain alone. The FRL and DP resets are released
// before their clocks start, so the phases have a value here only if the
// design sets them without that side's reset under way.
`ifdef FLUSH_PROBE_NETLIST
`include "flush_probe.svh"
`else
`define LB_FLUSHING u_bench.dut.u_lane_buffer.u_leader.flushing
`define LB_REQ_PHASE u_bench.dut.u_lane_buffer.u_leader.req_phase
`define LB_ACK_PHASE u_bench.dut.u_lane_buffer.u_follower.ack_phase
`define IB_FLUSHING u_bench.dut.u_dp_tx.u_write.u_flush_leader.flushing
`define IB_REQ_PHASE u_bench.dut.u_dp_tx.u_write.u_flush_leader.req_phase
`define IB_ACK_PHASE u_bench.dut.u_dp_tx.u_read.u_flush_follower.ack_phase
`endif

module flush_start_early_tb;
  xprop_tb #(.LATE_PHY(1'b1)) u_bench ();

  initial begin
    logic [5:0] state;
    @(posedge u_bench.phy_clocks);
    repeat (60) @(posedge u_bench.hclk);
    state = {`LB_FLUSHING, `LB_REQ_PHASE, `LB_ACK_PHASE, `IB_FLUSHING, `IB_REQ_PHASE, `IB_ACK_PHASE};
    if ($isunknown(state) || state[5] || state[2]) begin
      $display("FAIL flush_start_early: at %0d ns lane buffer flushing %b, req_phase %b, ack_phase %b; interleave buffer flushing %b, req_phase %b, ack_phase %b",
               $time, state[5], state[4], state[3], state[2], state[1], state[0]);
    end else begin
      $display("PASS flush_start_early: both crossings out of flush with known phases before any reset of one domain");
    end
  end
endmodule
