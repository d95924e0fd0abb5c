`timescale 1ns/1ps

// The late FRL and DP clock start of flush_start_tb, followed by the shortest
// FRL and DP resets that the integration notes allow with the clocks running:
// one cycle of their own clock plus ten core root cycles, which are clk_core
// cycles at power-up in rate A. Both crossings must then be out of flush with
// known phases before the bench resets any domain on its own.
module flush_start_held_tb;
  xprop_tb #(.LATE_PHY(1'b1)) u_bench ();

  initial begin
    logic [5:0] state;
    @(posedge u_bench.phy_clocks);
    #5 u_bench.frl_rx_rst_n = 0;
    #(u_bench.FRL_PERIOD + 10 * u_bench.CORE_PERIOD) u_bench.frl_rx_rst_n = 1;
    #5 u_bench.dp_tx_rst_n = 0;
    #(u_bench.DP_PERIOD + 10 * u_bench.CORE_PERIOD) u_bench.dp_tx_rst_n = 1;
    #100;
    state = {u_bench.dut.u_lane_buffer.u_leader.flushing, u_bench.dut.u_lane_buffer.u_leader.req_phase,
             u_bench.dut.u_lane_buffer.u_follower.ack_phase,
             u_bench.dut.u_dp_tx.u_write.u_flush_leader.flushing, u_bench.dut.u_dp_tx.u_write.u_flush_leader.req_phase,
             u_bench.dut.u_dp_tx.u_read.u_flush_follower.ack_phase};
    if ($isunknown(state) || state[5] || state[2]) begin
      $display("FAIL flush_start_held: at %0d ns lane buffer flushing %b, req_phase %b, ack_phase %b; interleave buffer flushing %b, req_phase %b, ack_phase %b",
               $time, state[5], state[4], state[3], state[2], state[1], state[0]);
    end else begin
      $display("PASS flush_start_held: both crossings out of flush with known phases after the shortest FRL and DP resets");
    end
  end
endmodule
