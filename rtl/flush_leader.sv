module flush_leader (
  input  logic clk,
  input  logic rst_n,
  input  logic neighbour_in_reset,
  input  logic ack_async,
  input  logic ack_phase_async,
  input  logic need_async,
  input  logic resetting_async,
  output logic req,
  output logic req_phase,
  output logic flushing
);

  typedef enum logic [1:0] {
    RUN     = 2'd0,
    REQUEST = 2'd1,
    RELEASE = 2'd2
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       ack_seen;
  logic       ack_phase_seen;
  logic       need_seen;
  logic       resetting_seen;
  logic       answered;
  logic       renew;
  logic       low_seen;
  logic [1:0] request_age;
  logic [4:0] neighbour_reset_edges;
  logic       phase_set;

  sync_bits #(.WIDTH(4)) u_handshake_sync (
    .clk (clk),
    .d   ({resetting_async, ack_phase_async, ack_async, need_async}),
    .q   ({resetting_seen, ack_phase_seen, ack_seen, need_seen})
  );

  // An echo counts only if sampled after the phase last changed, and not
  // while the other side is in reset, since ack_phase may then predate it.
  assign answered = request_age[1] && !resetting_seen && ack_phase_seen == req_phase;

  // An acknowledge completes a request only after a low sample taken since
  // the phase changed. One that is high from the first sample is made to
  // drop by a new phase, as is one that the other side cannot give because
  // it waits for a phase change.
  always_comb begin
    state_next = state;
    renew = 1'b0;
    case (state)
      RUN: begin
        if (neighbour_in_reset || need_seen) begin
          state_next = REQUEST;
          renew = 1'b1;
        end
      end
      REQUEST: begin
        if (answered) begin
          if (need_seen || (ack_seen && !low_seen)) begin
            renew = 1'b1;
          end else if (ack_seen && !neighbour_in_reset) begin
            state_next = RELEASE;
          end
        end
      end
      RELEASE: begin
        if (neighbour_in_reset || need_seen) begin
          state_next = REQUEST;
          renew = 1'b1;
        end else if (!ack_seen) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = REQUEST;
        renew = 1'b1;
      end
    endcase
  end

  // req is a register of its own so that the crossing sees no decode glitch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= REQUEST;
      req         <= 1'b1;
      request_age <= 2'd0;
      low_seen    <= 1'b0;
    end else begin
      state <= state_next;
      req   <= (state_next == REQUEST);
      if (renew || phase_set || state_next != REQUEST) begin
        request_age <= 2'd0;
        low_seen    <= 1'b0;
      end else begin
        request_age <= {request_age[0], 1'b1};
        if (request_age[1] && !ack_seen) begin
          low_seen <= 1'b1;
        end
      end
    end
  end

  // The phase changes only on an echo of the current one, and a reset of
  // this side alone keeps it, so that no older acknowledge can carry the new
  // phase. It is set to 0 on the sixth edge at which both the other side's
  // reset port and its resetting level are seen, which gives it a value at
  // power-up. The port is needed too, because resetting can still be seen for
  // a few edges after the other side has left reset and reloaded ack_phase.
  assign phase_set = neighbour_in_reset && resetting_seen && neighbour_reset_edges[4];

  always_ff @(posedge clk) begin
    neighbour_reset_edges <= (neighbour_in_reset && resetting_seen) ? {neighbour_reset_edges[3:0], 1'b1} : 5'd0;
    if (phase_set) begin
      req_phase <= 1'b0;
    end else if (rst_n && renew) begin
      req_phase <= !req_phase;
    end
  end

  assign flushing = (state != RUN);

endmodule
