module rs_decoder_inverse
  import gf256_pkg::*;
(
  input  logic clk,
  input  gf_t  value,
  output gf_t  inverse
);

  // value^254 is the inverse, and zero maps to zero. A linear step and a
  // multiply never share a cycle, so it takes the powers 2, 3, 12, 14 and 15,
  // 240 and 254 in six.
  localparam gf_matrix_t SQUARE = frobenius_matrix(1);
  localparam gf_matrix_t FOURTH = frobenius_matrix(2);
  localparam gf_matrix_t SIXTEENTH = frobenius_matrix(4);

  gf_t value_1;
  gf_t power_2;
  gf_t power_2_delayed;
  gf_t power_2_delayed_twice;
  gf_t power_3;
  gf_t power_3_delayed;
  gf_t power_12;
  gf_t power_14;
  gf_t power_14_delayed;
  gf_t power_15;
  gf_t power_240;

  always_ff @(posedge clk) begin
    value_1 <= value;
    power_2 <= gf_linear(value, SQUARE);

    power_3 <= gf_mul(power_2, value_1);
    power_2_delayed <= power_2;

    power_12 <= gf_linear(power_3, FOURTH);
    power_3_delayed <= power_3;
    power_2_delayed_twice <= power_2_delayed;

    power_14 <= gf_mul(power_12, power_2_delayed_twice);
    power_15 <= gf_mul(power_12, power_3_delayed);

    power_240 <= gf_linear(power_15, SIXTEENTH);
    power_14_delayed <= power_14;

    inverse <= gf_mul(power_240, power_14_delayed);
  end

endmodule
