module clock_control (
  input  logic clk_core,
  input  logic frl_rx_clk,
  input  logic dp_tx_clk,
  input  logic pix_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_rst_n_in,
  input  logic frl_rx_rst_n,
  input  logic dp_tx_rst_n,
  input  logic hresetn,
  input  logic rate_b,
  output logic core_clk,
  output logic frl_clk,
  output logic dp_clk,
  output logic pix_clk_root,
  output logic h_clk,
  output logic core_rst_n,
  output logic frl_rst_n,
  output logic dp_rst_n,
  output logic h_rst_n,
  output logic core_sees_frl_reset,
  output logic core_sees_dp_reset,
  output logic frl_sees_core_reset,
  output logic dp_sees_core_reset,
  output logic h_sees_core_reset,
  output logic h_sees_frl_reset,
  output logic h_sees_dp_reset,
  output logic h_rate_b_active
);

  logic divider_hold;
  logic divider_d;
  logic clk_core_div2;
  logic handover_rst_n;
  logic rate_b_core;
  logic rate_b_div2;
  logic enable_a;
  logic enable_b;
  logic enable_a_seen_b;
  logic enable_b_seen_a;
  logic clk_gated_a;
  logic clk_gated_b;
  logic clk_core_mux;

  // divide by 2
  // the hold level is synchronous to clk_core, so the divided clock stops and
  // restarts only at rising clk_core edges. A reset too short for this
  // synchronizer leaves the divider running, which is safe because the
  // hand-over registers clear through their own synchronizers
  sync_bits #(.WIDTH(1)) u_divider_hold_sync (
    .clk (clk_core),
    .d   (!core_rst_n_in),
    .q   (divider_hold)
  );

  OR2x2_ASAP7_75t_L u_divider_hold (
    .A (clk_core_div2),
    .B (divider_hold),
    .Y (divider_d)
  );

  DFFHQNx1_ASAP7_75t_L u_divider (
    .CLK (clk_core),
    .D   (divider_d),
    .QN  (clk_core_div2)
  );

  // hand-over reset
  // only gate B's side is reset. Its enable clears at once with the port,
  // which cuts no pulse because a gate latches its enable only while its
  // clock is low. Gate A's side follows through its synchronizer, so gate A
  // keeps running through a core reset in rate A
  reset_sync u_handover_reset_sync (
    .clk       (clk_core_div2),
    .arst_n    (core_rst_n_in),
    .test_mode (test_mode),
    .rst_n     (handover_rst_n)
  );

  // rate select into both clocks
  // no reset, because gate B's side leaves reset only after its synchronizer
  // has taken the current rate
  sync_bits #(.WIDTH(1)) u_rate_sync_a (
    .clk (clk_core),
    .d   (rate_b),
    .q   (rate_b_core)
  );

  sync_bits #(.WIDTH(1)) u_rate_sync_b (
    .clk (clk_core_div2),
    .d   (rate_b),
    .q   (rate_b_div2)
  );

  // enable hand-over on falling edges
  // an enable rises only after the other is seen low, and changes only while
  // its own clock is low
  clock_control_sync_fall u_enable_b_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable_b),
    .q     (enable_b_seen_a)
  );

  clock_control_sync_fall u_enable_a_sync (
    .clk   (clk_core_div2),
    .rst_n (handover_rst_n),
    .d     (enable_a),
    .q     (enable_a_seen_b)
  );

  always_ff @(negedge clk_core) begin
    enable_a <= !rate_b_core && !enable_b_seen_a;
  end

  always_ff @(negedge clk_core_div2 or negedge handover_rst_n) begin
    if (!handover_rst_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= rate_b_div2 && !enable_a_seen_b;
    end
  end

  // glitch-free rate mux
  // the rate gates take no test enable because test mode bypasses them at the
  // core root
  clock_gate u_gate_a (
    .clk_in      (clk_core),
    .enable      (enable_a),
    .test_enable (1'b0),
    .clk_out     (clk_gated_a)
  );

  clock_gate u_gate_b (
    .clk_in      (clk_core_div2),
    .enable      (enable_b),
    .test_enable (1'b0),
    .clk_out     (clk_gated_b)
  );

  OR2x2_ASAP7_75t_L u_rate_or (
    .A (clk_gated_a),
    .B (clk_gated_b),
    .Y (clk_core_mux)
  );

  // scan muxes at the roots
  clock_mux u_root_core (
    .clk_func  (clk_core_mux),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  clock_mux u_root_frl (
    .clk_func  (frl_rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (frl_clk)
  );

  clock_mux u_root_dp (
    .clk_func  (dp_tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (dp_clk)
  );

  clock_mux u_root_pix (
    .clk_func  (pix_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pix_clk_root)
  );

  clock_mux u_root_h (
    .clk_func  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (h_clk)
  );

  // domain resets
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n_in),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_frl_reset_sync (
    .clk       (frl_clk),
    .arst_n    (frl_rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (frl_rst_n)
  );

  reset_sync u_dp_reset_sync (
    .clk       (dp_clk),
    .arst_n    (dp_tx_rst_n),
    .test_mode (test_mode),
    .rst_n     (dp_rst_n)
  );

  reset_sync u_h_reset_sync (
    .clk       (h_clk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (h_rst_n)
  );

  // neighbour reset flags
  clock_control_reset_flag u_core_sees_frl (
    .clk                (core_clk),
    .neighbour_rst_n    (frl_rx_rst_n),
    .test_mode          (test_mode),
    .neighbour_in_reset (core_sees_frl_reset)
  );

  clock_control_reset_flag u_core_sees_dp (
    .clk                (core_clk),
    .neighbour_rst_n    (dp_tx_rst_n),
    .test_mode          (test_mode),
    .neighbour_in_reset (core_sees_dp_reset)
  );

  clock_control_reset_flag u_frl_sees_core (
    .clk                (frl_clk),
    .neighbour_rst_n    (core_rst_n_in),
    .test_mode          (test_mode),
    .neighbour_in_reset (frl_sees_core_reset)
  );

  clock_control_reset_flag u_dp_sees_core (
    .clk                (dp_clk),
    .neighbour_rst_n    (core_rst_n_in),
    .test_mode          (test_mode),
    .neighbour_in_reset (dp_sees_core_reset)
  );

  clock_control_reset_flag u_h_sees_core (
    .clk                (h_clk),
    .neighbour_rst_n    (core_rst_n_in),
    .test_mode          (test_mode),
    .neighbour_in_reset (h_sees_core_reset)
  );

  clock_control_reset_flag u_h_sees_frl (
    .clk                (h_clk),
    .neighbour_rst_n    (frl_rx_rst_n),
    .test_mode          (test_mode),
    .neighbour_in_reset (h_sees_frl_reset)
  );

  clock_control_reset_flag u_h_sees_dp (
    .clk                (h_clk),
    .neighbour_rst_n    (dp_tx_rst_n),
    .test_mode          (test_mode),
    .neighbour_in_reset (h_sees_dp_reset)
  );

  // active rate for STATUS
  sync_bits #(.WIDTH(1)) u_rate_active_sync (
    .clk (h_clk),
    .d   (enable_b),
    .q   (h_rate_b_active)
  );

endmodule
