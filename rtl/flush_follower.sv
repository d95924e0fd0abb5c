module flush_follower (
  input  logic clk,
  input  logic rst_n,
  input  logic neighbour_in_reset,
  input  logic req_async,
  input  logic req_phase_async,
  output logic ack,
  output logic ack_phase,
  output logic need,
  output logic resetting,
  output logic flushing
);

  logic req_seen;
  logic req_phase_seen;
  logic need_phase;
  logic was_flushing;
  logic was_reset;

  sync_bits #(.WIDTH(2)) u_req_sync (
    .clk (clk),
    .d   ({req_phase_async, req_async}),
    .q   ({req_phase_seen, req_seen})
  );

  // resetting tells the leader to ignore ack_phase, which holds a value from
  // before the reset until the first edge after it. The reset sets it at once,
  // so that the leader can set its phase before this clock has run, and it
  // falls one edge after the first edge out. ack, need and ack_phase change in
  // reset or on the first edge out only while it is high. ack_phase changes
  // only while ack is low and ack only while ack_phase holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= was_reset;
    end
  end

  always_ff @(posedge clk) begin
    was_reset <= !rst_n;
    if (!rst_n) begin
      was_flushing <= 1'b1;
      if (resetting) begin
        need       <= 1'b1;
        need_phase <= req_phase_seen;
        ack        <= 1'b0;
      end
    end else if (was_reset) begin
      ack_phase    <= req_phase_seen;
      was_flushing <= flushing;
    end else begin
      // ack waits for need to clear, so the leader cannot release while
      // this side still sees the core in reset; need clears only on a request
      // phase that changed after the reset, so that a new request answers it
      if (neighbour_in_reset) begin
        need       <= 1'b1;
        need_phase <= req_phase_seen;
      end else if (req_seen && req_phase_seen != need_phase) begin
        need <= 1'b0;
      end

      ack          <= req_seen && !need && was_flushing && req_phase_seen == ack_phase;
      was_flushing <= flushing;
      if (!ack) begin
        ack_phase <= req_phase_seen;
      end
    end
  end

  assign flushing = need || ack || req_seen || !rst_n;

endmodule
