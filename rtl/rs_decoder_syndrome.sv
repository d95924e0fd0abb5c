module rs_decoder_syndrome
  import gf256_pkg::*;
#(
  parameter int P = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           flush,
  input  logic           advance,
  input  logic           group_valid,
  input  logic [8*P-1:0] group_data,
  input  logic           group_first,
  input  logic           group_last,
  input  logic [1:0]     group_lane,
  output logic           syndrome_load,
  output gf_t [3:0]      syndrome,
  output logic [1:0]     syndrome_lane
);

  logic        update;
  gf_t [3:0]   sum;
  gf_t [P-1:0] symbol;

  assign update = advance && group_valid;

  // the status byte is not part of the codeword
  for (genvar lane = 0; lane < P; lane++) begin : g_symbol
    if (lane == 0) begin : g_status
      assign symbol[lane] = group_first ? 8'h00 : group_data[7:0];
    end else begin : g_code
      assign symbol[lane] = group_data[8*lane +: 8];
    end
  end

  // Horner over P symbols. For P < 8 the block ends in padding, so byte b
  // carries the power GROUPS * P - 1 - b, and the search uses the same powers.
  for (genvar j = 0; j < 4; j++) begin : g_power
    localparam gf_matrix_t STEP = multiplier_matrix(alpha_power(j * P));
    gf_t [P:0] term;

    assign term[P] = group_first ? 8'h00 : gf_linear(syndrome[j], STEP);

    for (genvar lane = 0; lane < P; lane++) begin : g_weight
      localparam gf_matrix_t WEIGHT = multiplier_matrix(alpha_power(j * (P - 1 - lane)));
      assign term[lane] = gf_linear(symbol[lane], WEIGHT);
    end

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        logic [P:0] column;
        for (int t = 0; t <= P; t++)
          column[t] = term[t][m];
        sum[j][m] = ^column;
      end
    end
  end

  // the solver takes the syndromes of a block in the cycle after its last
  // group, before the next block's first group replaces them
  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      syndrome_load <= 1'b0;
    else
      syndrome_load <= update && group_last;
  end

  // accumulators
  always_ff @(posedge clk) begin
    if (update)
      syndrome <= sum;
    if (update && group_first)
      syndrome_lane <= group_lane;
  end

endmodule
