module flush_follower (
  input  logic clk,
  input  logic rst_n,
  input  logic neighbour_in_reset,
  input  logic req_async,
  output logic ack,
  output logic need,
  output logic flushing
);

  logic req_seen;
  logic was_flushing;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_seen)
  );

  // ack waits for need to clear, so the leader cannot release while this
  // side still sees the core in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need         <= 1'b1;
      ack          <= 1'b0;
      was_flushing <= 1'b1;
    end else begin
      if (neighbour_in_reset) begin
        need <= 1'b1;
      end else if (req_seen) begin
        need <= 1'b0;
      end
      ack          <= req_seen && !need && was_flushing;
      was_flushing <= flushing;
    end
  end

  assign flushing = need || ack || req_seen || !rst_n;

endmodule
