module dp_tx_rs_encoder
  import gf1024_pkg::*;
(
  input  logic            clk,
  input  logic            start,
  input  logic            absorb,
  input  logic [9:0]      symbol_first,
  input  logic [9:0]      symbol_second,
  output logic [3:0][9:0] parity
);

  localparam gf_matrix_t G0 = multiplier_matrix(generator_coefficient(0));
  localparam gf_matrix_t G1 = multiplier_matrix(generator_coefficient(1));
  localparam gf_matrix_t G2 = multiplier_matrix(generator_coefficient(2));
  localparam gf_matrix_t G3 = multiplier_matrix(generator_coefficient(3));

  // one division step, with remainder[3] the coefficient of x^3
  function automatic logic [3:0][9:0] divide_step(logic [3:0][9:0] remainder, gf_t symbol);
    logic [3:0][9:0] next;
    gf_t feedback;
    feedback = symbol ^ remainder[3];
    next[3] = remainder[2] ^ gf_mul_matrix(feedback, G3);
    next[2] = remainder[1] ^ gf_mul_matrix(feedback, G2);
    next[1] = remainder[0] ^ gf_mul_matrix(feedback, G1);
    next[0] = gf_mul_matrix(feedback, G0);
    return next;
  endfunction

  logic [3:0][9:0] remainder_q;
  logic [3:0][9:0] base;
  logic [3:0][9:0] after_first;
  logic [3:0][9:0] after_second;

  always_comb begin
    base = start ? '0 : remainder_q;
    after_first = divide_step(base, symbol_first);
    after_second = divide_step(after_first, symbol_second);
  end

  always_ff @(posedge clk) begin
    if (absorb)
      remainder_q <= after_second;
  end

  assign parity = remainder_q;

endmodule
