module rs_decoder_inverse
  import gf256_pkg::*;
(
  input  logic clk,
  input  gf_t  value,
  output gf_t  inverse
);

  // value^254 in three steps of one multiply each: value^3, then value^14 and
  // value^15, then value^240 * value^14. Zero maps to zero.
  localparam gf_matrix_t SQUARE = frobenius_matrix(1);
  localparam gf_matrix_t FOURTH = frobenius_matrix(2);
  localparam gf_matrix_t SIXTEENTH = frobenius_matrix(4);

  gf_t power_2;
  gf_t power_3;
  gf_t power_14;
  gf_t power_15;

  always_ff @(posedge clk) begin
    power_2 <= gf_linear(value, SQUARE);
    power_3 <= gf_mul(gf_linear(value, SQUARE), value);
    power_14 <= gf_mul(gf_linear(power_3, FOURTH), power_2);
    power_15 <= gf_mul(gf_linear(power_3, FOURTH), power_3);
    inverse <= gf_mul(gf_linear(power_15, SIXTEENTH), power_14);
  end

endmodule
