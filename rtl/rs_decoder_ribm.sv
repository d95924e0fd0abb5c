module rs_decoder_ribm
  import gf256_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             flush,
  input  logic             load,
  input  gf_t [3:0]        syndrome,
  input  logic [1:0]       syndrome_lane,
  output logic             done,
  output gf_t [2:0]        locator,
  output logic [1:0]       locator_length,
  output logic             length_overflow,
  output gf_t [1:0]        first_syndromes,
  output logic [1:0]       lane
);

  // 3t + 1 = 7 processing elements for t = 2
  gf_t [6:0]         delta;
  gf_t [6:0]         theta;
  gf_t [6:0]         delta_next;
  gf_t [6:0]         delta_shifted;
  gf_t               gamma;
  logic signed [3:0] k;
  logic [1:0]        iteration;
  logic              busy;
  logic              swap;
  logic              solver_clk;

  assign delta_shifted = {8'h00, delta[6:1]};
  assign swap = (delta[0] != 8'h00) && (k >= 4'sd0);

  // one iteration
  always_comb begin
    for (int i = 0; i < 7; i++)
      delta_next[i] = gf_mul(gamma, delta_shifted[i]) ^ gf_mul(delta[0], theta[i]);
  end

  clock_gate u_solver_gate (
    .clk_in      (clk),
    .enable      (load || busy),
    .test_enable (test_enable),
    .clk_out     (solver_clk)
  );

  always_ff @(posedge solver_clk) begin
    if (load) begin
      delta <= {8'h01, 8'h00, 8'h00, syndrome};
      theta <= {8'h01, 8'h00, 8'h00, syndrome};
      gamma <= 8'h01;
      k <= 4'sd0;
      first_syndromes <= syndrome[1:0];
      lane <= syndrome_lane;
    end else begin
      delta <= delta_next;
      if (swap) begin
        theta <= delta_shifted;
        gamma <= delta[0];
        k <= -k - 4'sd1;
      end else begin
        k <= k + 4'sd1;
      end
    end
  end

  // iteration count
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      iteration <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= busy && (iteration == 2'd3);
      if (load) begin
        busy <= 1'b1;
        iteration <= 2'd0;
      end else if (busy) begin
        busy <= (iteration != 2'd3);
        iteration <= iteration + 2'd1;
      end
    end
  end

  // the assertion waits until rst_n has been low at an edge, because rst_n itself
  // starts at a random value. Synthesis drops the flag, which no logic reads.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !flush && load)
      assert (!busy);
  end

  // lambda(x) = delta[2] + delta[3] x + delta[4] x^2, and k = 2t - 2L at the end
  assign locator = delta[4:2];
  assign length_overflow = (k < 4'sd0);
  assign locator_length = (k == 4'sd4) ? 2'd0 : (k == 4'sd2) ? 2'd1 : 2'd2;

endmodule
