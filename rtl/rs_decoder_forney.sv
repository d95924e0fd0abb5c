module rs_decoder_forney
  import gf256_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       flush,
  input  logic       start,
  input  gf_t [1:0]  locator,
  input  logic [1:0] locator_length,
  input  logic       length_overflow,
  input  gf_t [1:0]  first_syndromes,
  input  logic [1:0] lane,
  input  logic       search_done,
  input  logic [1:0] root_count,
  input  logic [5:0] root_a_group,
  input  logic [2:0] root_a_lane,
  input  gf_t        root_a_position,
  input  logic [5:0] root_b_group,
  input  logic [2:0] root_b_lane,
  input  gf_t        root_b_position,
  output logic       result_valid,
  output logic [5:0] result_a_group,
  output logic [2:0] result_a_lane,
  output gf_t        result_a_value,
  output logic       result_a_fix,
  output logic [5:0] result_b_group,
  output logic [2:0] result_b_lane,
  output gf_t        result_b_value,
  output logic       result_b_fix,
  output logic       result_uncorrectable,
  output logic       result_corrected,
  output logic [1:0] result_lane
);

  // with t = 2, lambda'(x) = lambda1 and omega(x) = S0 lambda0 + (S1 lambda0 +
  // S0 lambda1) x, so the error at position X is q (S0 X + S1) + S0 with
  // q = lambda0 / lambda1. The one inverse of a block is lambda1's.
  localparam int INVERSE_DEPTH = 6;

  logic [9:1] step;
  logic       context_clk;
  logic       inverse_enable;
  logic       inverse_clk;
  gf_t        lambda_0;
  gf_t        lambda_1;
  gf_t        syndrome_0;
  gf_t        syndrome_1;
  logic [1:0] length;
  logic       overflow;
  logic [1:0] block_lane;
  gf_t        lambda_1_inverse;
  gf_t        quotient;
  gf_t        scale;
  gf_t        offset;
  logic [1:0] held_length;
  logic       held_overflow;
  logic [1:0] held_lane;
  logic       uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      step <= '0;
    else
      step <= {step[8:1], start};
  end

  clock_gate u_context_gate (
    .clk_in      (clk),
    .enable      (step[1] || step[8] || step[9]),
    .test_enable (test_enable),
    .clk_out     (context_clk)
  );

  // block context. The solver holds its result until its next block, at
  // least GROUPS cycles on.
  always_ff @(posedge context_clk) begin
    if (step[1]) begin
      lambda_0 <= locator[0];
      lambda_1 <= locator[1];
      syndrome_0 <= first_syndromes[0];
      syndrome_1 <= first_syndromes[1];
      length <= locator_length;
      overflow <= length_overflow;
      block_lane <= lane;
    end
  end

  // the inverter has no load condition of its own. Its clock runs from the
  // cycle after lambda1 loads for exactly its depth, so that every stage is
  // refilled before step 8 even when a flush cut the previous window short.
  assign inverse_enable = |step[INVERSE_DEPTH+1:2];

  clock_gate u_inverse_gate (
    .clk_in      (clk),
    .enable      (inverse_enable),
    .test_enable (test_enable),
    .clk_out     (inverse_clk)
  );

  rs_decoder_inverse u_inverse (
    .clk     (inverse_clk),
    .value   (lambda_1),
    .inverse (lambda_1_inverse)
  );

  // the inverter's clock must have run at every one of the edges before step
  // 8. The assertion waits until rst_n has been low at an edge, because rst_n
  // itself starts at a random value. No logic reads the history or the flag.
  logic                     reset_seen;
  logic [INVERSE_DEPTH-1:0] inverse_history;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    inverse_history <= {inverse_history[INVERSE_DEPTH-2:0], inverse_enable};
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !flush && step[8])
      assert (&inverse_history);
  end

  // the inverse is ready 6 cycles after lambda1. These registers must hold
  // until the search of the block is done, after the next block's start, so
  // they load on their own step.
  always_ff @(posedge context_clk) begin
    if (step[8])
      quotient <= gf_mul(lambda_0, lambda_1_inverse);
    if (step[9]) begin
      scale <= gf_mul(syndrome_0, quotient);
      offset <= gf_mul(syndrome_1, quotient) ^ syndrome_0;
      held_length <= length;
      held_overflow <= overflow;
      held_lane <= block_lane;
    end
  end

  assign uncorrectable = held_overflow || (root_count != held_length);

  // result, into the queue
  assign result_valid = search_done;
  assign result_a_group = root_a_group;
  assign result_a_lane = root_a_lane;
  assign result_a_value = gf_mul(scale, root_a_position) ^ offset;
  assign result_a_fix = !uncorrectable && (root_count != 2'd0);
  assign result_b_group = root_b_group;
  assign result_b_lane = root_b_lane;
  assign result_b_value = gf_mul(scale, root_b_position) ^ offset;
  assign result_b_fix = !uncorrectable && (root_count == 2'd2);
  assign result_uncorrectable = uncorrectable;
  assign result_corrected = !uncorrectable && (root_count != 2'd0);
  assign result_lane = held_lane;

endmodule
