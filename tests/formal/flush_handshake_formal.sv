module flush_handshake_pair (
  input  logic core_clk,
  input  logic far_clk,
  input  logic core_port_rst_n,
  input  logic far_port_rst_n,
  output logic core_rst_n,
  output logic far_rst_n,
  output logic core_sees_far_reset,
  output logic far_sees_core_reset,
  output logic req,
  output logic req_phase,
  output logic ack,
  output logic ack_phase,
  output logic need,
  output logic resetting,
  output logic core_flushing,
  output logic far_flushing
);

  reset_sync u_core_reset (.clk(core_clk), .arst_n(core_port_rst_n), .test_mode(1'b0), .rst_n(core_rst_n));
  reset_sync u_far_reset (.clk(far_clk), .arst_n(far_port_rst_n), .test_mode(1'b0), .rst_n(far_rst_n));
  clock_control_reset_flag u_core_flag (.clk(core_clk), .neighbour_rst_n(far_port_rst_n), .test_mode(1'b0),
                                        .neighbour_in_reset(core_sees_far_reset));
  clock_control_reset_flag u_far_flag (.clk(far_clk), .neighbour_rst_n(core_port_rst_n), .test_mode(1'b0),
                                       .neighbour_in_reset(far_sees_core_reset));

  flush_leader u_leader (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .neighbour_in_reset (core_sees_far_reset),
    .ack_async          (ack),
    .ack_phase_async    (ack_phase),
    .need_async         (need),
    .resetting_async    (resetting),
    .req                (req),
    .req_phase          (req_phase),
    .flushing           (core_flushing)
  );

  flush_follower u_follower (
    .clk                (far_clk),
    .rst_n              (far_rst_n),
    .neighbour_in_reset (far_sees_core_reset),
    .req_async          (req),
    .req_phase_async    (req_phase),
    .ack                (ack),
    .ack_phase          (ack_phase),
    .need               (need),
    .resetting          (resetting),
    .flushing           (far_flushing)
  );

endmodule

module flush_handshake_formal (
  (* gclk *) input logic gclk,
  input logic core_enable,
  input logic far_enable,
  input logic core_port_rst_n,
  input logic far_port_rst_n
);

  // clocks toggle on free enables of the solver's clock
  logic core_clk = 1'b0;
  logic far_clk = 1'b0;
  always_ff @(posedge gclk) begin
    core_clk <= core_clk ^ core_enable;
    far_clk <= far_clk ^ far_enable;
  end

  logic core_rst_n;
  logic far_rst_n;
  logic core_sees_far_reset;
  logic far_sees_core_reset;
  logic req;
  logic req_phase;
  logic ack;
  logic ack_phase;
  logic need;
  logic resetting;
  logic core_flushing;
  logic far_flushing;

  flush_handshake_pair u_pair (
    .core_clk            (core_clk),
    .far_clk             (far_clk),
    .core_port_rst_n     (core_port_rst_n),
    .far_port_rst_n      (far_port_rst_n),
    .core_rst_n          (core_rst_n),
    .far_rst_n           (far_rst_n),
    .core_sees_far_reset (core_sees_far_reset),
    .far_sees_core_reset (far_sees_core_reset),
    .req                 (req),
    .req_phase           (req_phase),
    .ack                 (ack),
    .ack_phase           (ack_phase),
    .need                (need),
    .resetting           (resetting),
    .core_flushing       (core_flushing),
    .far_flushing        (far_flushing)
  );

  logic core_clk_q = 1'b0;
  logic far_clk_q = 1'b0;
  always_ff @(posedge gclk) begin
    core_clk_q <= core_clk;
    far_clk_q <= far_clk;
  end
  wire core_edge = core_clk && !core_clk_q;
  wire far_edge = far_clk && !far_clk_q;

`ifdef STOPPED_START
`ifndef HOLD_EDGES
`define HOLD_EDGES 4'd10
`endif
  // Both resets are asserted at the first step, and both clocks and the core
  // reset are free from then on. The far reset is held over HOLD_EDGES
  // clk_core edges, and the far clock makes no edge until that reset has been
  // released. The checks start at the release.
  logic first_step = 1'b1;
  logic [3:0] hold_edges = 4'd0;
  logic far_released = 1'b0;
  always_ff @(posedge gclk) begin
    first_step <= 1'b0;
    if (core_edge && hold_edges != `HOLD_EDGES) hold_edges <= hold_edges + 4'd1;
    if (far_port_rst_n) far_released <= 1'b1;
  end
  wire starting = !far_released;
  always @(*) begin
    if (first_step) assume (!core_port_rst_n && !far_port_rst_n);
    if (hold_edges != `HOLD_EDGES) assume (!far_port_rst_n);
    if (!far_released) assume (!far_enable);
  end
`else
  // both sides start in reset with both clocks running
  logic [4:0] start_steps = 5'd0;
  wire starting = start_steps != 5'd20;
  always_ff @(posedge gclk) begin
    if (starting) start_steps <= start_steps + 5'd1;
  end
  always @(*) begin
    if (starting) assume (!core_port_rst_n && !far_port_rst_n && core_enable && far_enable);
  end
`endif

  // Each request carries an epoch, which moves beside req through the far
  // side's synchronizer, into the acknowledge and back. A new request is req
  // rising or its phase changing while it is high.
  logic req_q = 1'b0;
  logic req_phase_q = 1'b0;
  logic [5:0] epoch_count = 6'd0;
  always_ff @(posedge gclk) begin
    req_q <= req;
    req_phase_q <= req_phase;
  end
  wire new_request = req && (!req_q || req_phase != req_phase_q);
  wire [5:0] epoch = epoch_count + {5'd0, new_request};
  always_ff @(posedge gclk) epoch_count <= epoch;

  logic [5:0] far_epoch1 = 6'd0;
  logic [5:0] far_epoch2 = 6'd0;
  logic [5:0] ack_epoch = 6'd0;
  logic [5:0] core_epoch1 = 6'd0;
  logic [5:0] core_epoch2 = 6'd0;
  always_ff @(posedge far_clk) begin
    far_epoch1 <= epoch;
    far_epoch2 <= far_epoch1;
    ack_epoch <= far_epoch2;
  end
  always_ff @(posedge core_clk) begin
    core_epoch1 <= ack_epoch;
    core_epoch2 <= core_epoch1;
  end
  logic [5:0] core_epoch2_q = 6'd0;
  logic [5:0] epoch_q = 6'd0;
  always_ff @(posedge gclk) begin
    core_epoch2_q <= core_epoch2;
    epoch_q <= epoch;
  end

  // pointers are held at zero on the core side in reset or flush, and
  // cleared on the far side at its edges in flush
  wire core_clear = !core_rst_n || core_flushing;
  logic core_clear_q = 1'b1;
  logic far_clear_q = 1'b1;
  logic far_flushed_since = 1'b1;
  logic [2:0] far_moved = 3'd0;
  logic [2:0] far_open_run = 3'd0;
  logic started = 1'b0;
  always_ff @(posedge gclk) begin
    core_clear_q <= core_clear;
    far_clear_q <= far_flushing;
    if (far_edge && far_clear_q && core_clear) begin
      far_flushed_since <= 1'b1;
    end else if (core_clear && !core_clear_q) begin
      far_flushed_since <= 1'b0;
    end
    if (far_edge) far_moved <= far_clear_q ? 3'd0 : (far_moved == 3'd7 ? 3'd7 : far_moved + 3'd1);
    if (!core_clear && !far_flushing) started <= 1'b1;
  end
  always_ff @(posedge far_clk) begin
    far_open_run <= far_flushing ? 3'd0 : (far_open_run == 3'd7 ? 3'd7 : far_open_run + 3'd1);
  end

  logic ack_q = 1'b0;
  logic ack_phase_q = 1'b0;
  always_ff @(posedge gclk) begin
    ack_q <= ack;
    ack_phase_q <= ack_phase;
  end

  // the liveness run leaves these to the proofs, which hold them for every step
`ifndef LIVENESS
  always @(posedge gclk) begin
    if (!starting) begin
      // the far side changes ack and ack_phase at different edges
      assert (ack == ack_q || ack_phase == ack_phase_q);
      // the core side leaves flush only after the far side was in flush during it
      assert (!(core_clear_q && !core_clear) || far_flushed_since || (far_edge && far_clear_q) || far_moved < 3'd3);
      // the far side enters flush while the core side runs only with need raised
      assert (!(started && !far_clear_q && far_flushing && !core_clear) || need || !far_rst_n || far_sees_core_reset
              || far_open_run < 3'd3);
      // the core side resumes only once the far side is out of flush, in reset, or asking again
      assert (!(core_clear_q && !core_clear) || !far_flushing || need || !far_rst_n);
`ifdef CHECK_ANSWER
      // a request completes only on an acknowledge raised from a sample of itself
      if (req_q && !req) assert (core_epoch2_q == epoch_q);
`endif
    end
  end
`endif

`ifdef STOPPED_START
  // far edges since the far side left its power-up reset
  logic [1:0] far_out_edges = 2'd0;
  always_ff @(posedge far_clk) begin
    if (far_rst_n && far_out_edges != 2'd2) far_out_edges <= far_out_edges + 2'd1;
  end
`ifndef LIVENESS
  always @(posedge gclk) begin
    if (!starting) begin
      // the core side neither completes nor resumes on the far side's power-up levels
      start_completion: assert (!(req_q && !req) || far_out_edges == 2'd2);
      start_resume: assert (!(core_clear_q && !core_clear) || far_out_edges == 2'd2);
    end
  end
`endif

`ifdef TWIN
  // A second pair on the same clocks and resets starts from a power-up state
  // of its own. Where both pairs agree, no power-up value decides the level.
  logic twin_req;
  logic twin_req_phase;
  logic twin_ack;
  logic twin_ack_phase;
  logic twin_need;
  logic twin_resetting;
  logic twin_core_flushing;
  logic twin_far_flushing;
  flush_handshake_pair u_twin (
    .core_clk            (core_clk),
    .far_clk             (far_clk),
    .core_port_rst_n     (core_port_rst_n),
    .far_port_rst_n      (far_port_rst_n),
    .core_rst_n          (),
    .far_rst_n           (),
    .core_sees_far_reset (),
    .far_sees_core_reset (),
    .req                 (twin_req),
    .req_phase           (twin_req_phase),
    .ack                 (twin_ack),
    .ack_phase           (twin_ack_phase),
    .need                (twin_need),
    .resetting           (twin_resetting),
    .core_flushing       (twin_core_flushing),
    .far_flushing        (twin_far_flushing)
  );
  always @(posedge gclk) begin
    if (!starting) begin
      known_req_phase: assert (twin_req_phase == req_phase);
      known_core: assert (twin_req == req && twin_core_flushing == core_flushing);
      if (far_out_edges == 2'd2) begin
        known_ack_phase: assert (twin_ack_phase == ack_phase);
        known_far: assert (twin_ack == ack && twin_need == need && twin_far_flushing == far_flushing);
      end
    end
  end
`endif
`endif

`ifdef REALISTIC
  // clk_core stops only in a core reset; the far clock is at most half as fast and may stop
  logic far_enable_q = 1'b0;
  always_ff @(posedge gclk) far_enable_q <= far_enable;
  always @(*) begin
    if (!starting) assume ((core_enable || !core_port_rst_n || !core_rst_n) && !(far_enable && far_enable_q));
  end
`endif

`ifdef RATIO
  // at least two clk_core edges between far edges, except in a core reset
  logic [1:0] core_edges = 2'd0;
  always_ff @(posedge gclk) begin
    if (far_edge) core_edges <= {1'b0, core_edge};
    else if (core_edge && core_edges != 2'd2) core_edges <= core_edges + 2'd1;
  end
  always @(*) begin
    if (!starting && far_edge) assume (core_edges == 2'd2 || !core_rst_n || !core_port_rst_n);
  end
`endif

`ifndef LIVENESS_STEP
`define LIVENESS_STEP 8'd175
`endif
`ifdef LIVENESS
  // from step 100 on, no resets and both clocks regular, so both sides are out of flush by LIVENESS_STEP
  logic [7:0] step = 8'd0;
  logic far_toggle = 1'b0;
  always_ff @(posedge gclk) begin
    if (step != 8'd255) step <= step + 8'd1;
    far_toggle <= !far_toggle;
  end
  always @(*) begin
    if (step >= 8'd100) assume (core_port_rst_n && far_port_rst_n && core_enable && far_enable == far_toggle);
  end
  always @(posedge gclk) begin
    if (step == `LIVENESS_STEP) assert (!core_flushing && !far_flushing && core_rst_n && far_rst_n);
  end
`endif

  always @(posedge gclk) begin
    if (!starting) begin
      cover (started && core_clear && !core_clear_q);
      cover (started && req_q && !req && !far_rst_n);
    end
  end

`ifdef STOPPED_START
  always @(posedge gclk) begin
    if (!starting) cover (!core_clear && !far_flushing);
  end
`endif

endmodule
