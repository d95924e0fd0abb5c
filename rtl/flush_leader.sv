module flush_leader (
  input  logic clk,
  input  logic rst_n,
  input  logic neighbour_in_reset,
  input  logic ack_async,
  input  logic need_async,
  output logic req,
  output logic flushing
);

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t state;
  state_t state_next;
  logic   ack_seen;
  logic   need_seen;

  sync_bits #(.WIDTH(2)) u_handshake_sync (
    .clk (clk),
    .d   ({ack_async, need_async}),
    .q   ({ack_seen, need_seen})
  );

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (neighbour_in_reset || need_seen) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen && !neighbour_in_reset) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (!ack_seen) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = REQUEST;
      end
    endcase
  end

  // req is a register of its own so that the crossing sees no decode glitch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REQUEST;
      req   <= 1'b1;
    end else begin
      state <= state_next;
      req   <= (state_next == REQUEST);
    end
  end

  assign flushing = (state != RUN);

endmodule
