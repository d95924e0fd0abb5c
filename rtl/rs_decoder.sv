module rs_decoder
  import gf256_pkg::*;
#(
  parameter int P = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        lb_valid,
  input  logic [63:0] lb_data,
  input  logic [1:0]  lb_lane,
  input  logic        lb_first,
  input  logic        lb_last,
  output logic        lb_ready,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  output logic [1:0]  dec_lane,
  output logic        dec_first,
  output logic        dec_last,
  output logic        dec_uncorrectable,
  input  logic        dec_ready,
  output logic [31:0] corrected_count,
  output logic [31:0] uncorrectable_count
);

  localparam int GROUPS = (256 + P - 1) / P;

  // the syndromes take GROUPS cycles, riBM 6, the search GROUPS + 2 and
  // Forney 1, so a block's result is queued 2 * GROUPS + 9 cycles after its
  // first group enters the line, just as that group leaves it
  localparam int LINE_DEPTH = 2 * GROUPS + 8;

  logic           advance;
  logic           output_ready;
  logic           block_open;

  logic           group_valid;
  logic [8*P-1:0] group_data;
  logic           group_first;
  logic           group_last;
  logic [1:0]     group_lane;

  logic           syndrome_load;
  gf_t [3:0]      syndrome;
  logic [1:0]     syndrome_lane;

  logic           solved;
  gf_t [2:0]      locator;
  logic [1:0]     locator_length;
  logic           length_overflow;
  gf_t [1:0]      first_syndromes;
  logic [1:0]     solved_lane;

  logic           search_done;
  logic [1:0]     root_count;
  logic [5:0]     root_a_group;
  logic [2:0]     root_a_lane;
  gf_t            root_a_position;
  logic [5:0]     root_b_group;
  logic [2:0]     root_b_lane;
  gf_t            root_b_position;

  logic           result_valid;
  logic [5:0]     result_a_group;
  logic [2:0]     result_a_lane;
  gf_t            result_a_value;
  logic           result_a_fix;
  logic [5:0]     result_b_group;
  logic [2:0]     result_b_lane;
  gf_t            result_b_value;
  logic           result_b_fix;
  logic           result_uncorrectable;
  logic           result_corrected;
  logic [1:0]     result_lane;

  logic           result_empty;
  logic           result_pop;
  logic [5:0]     head_a_group;
  logic [2:0]     head_a_lane;
  gf_t            head_a_value;
  logic           head_a_fix;
  logic [5:0]     head_b_group;
  logic [2:0]     head_b_lane;
  gf_t            head_b_value;
  logic           head_b_fix;
  logic           head_uncorrectable;
  logic           head_corrected;
  logic [1:0]     head_lane;

  logic           line_valid;
  logic [8*P-1:0] line_data;

  // the line holds still while a block is half in it and its next group is
  // missing, so every block lies in consecutive slots and the schedule of
  // solver and search stays fixed
  assign advance = output_ready && (group_valid || !block_open);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      block_open <= 1'b0;
    else if (advance && group_valid)
      block_open <= !group_last;
  end

  rs_decoder_input #(.P(P)) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .advance     (advance),
    .lb_valid    (lb_valid),
    .lb_data     (lb_data),
    .lb_lane     (lb_lane),
    .lb_first    (lb_first),
    .lb_last     (lb_last),
    .lb_ready    (lb_ready),
    .group_valid (group_valid),
    .group_data  (group_data),
    .group_first (group_first),
    .group_last  (group_last),
    .group_lane  (group_lane)
  );

  rs_decoder_syndrome #(.P(P)) u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .advance       (advance),
    .group_valid   (group_valid),
    .group_data    (group_data),
    .group_first   (group_first),
    .group_last    (group_last),
    .group_lane    (group_lane),
    .syndrome_load (syndrome_load),
    .syndrome      (syndrome),
    .syndrome_lane (syndrome_lane)
  );

  rs_decoder_ribm u_ribm (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .flush           (flush),
    .load            (syndrome_load),
    .syndrome        (syndrome),
    .syndrome_lane   (syndrome_lane),
    .done            (solved),
    .locator         (locator),
    .locator_length  (locator_length),
    .length_overflow (length_overflow),
    .first_syndromes (first_syndromes),
    .lane            (solved_lane)
  );

  rs_decoder_chien #(.P(P)) u_chien (
    .clk             (clk),
    .rst_n           (rst_n),
    .flush           (flush),
    .start           (solved),
    .locator         (locator),
    .done            (search_done),
    .root_count      (root_count),
    .root_a_group    (root_a_group),
    .root_a_lane     (root_a_lane),
    .root_a_position (root_a_position),
    .root_b_group    (root_b_group),
    .root_b_lane     (root_b_lane),
    .root_b_position (root_b_position)
  );

  rs_decoder_forney u_forney (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .flush                (flush),
    .start                (solved),
    .locator              (locator[1:0]),
    .locator_length       (locator_length),
    .length_overflow      (length_overflow),
    .first_syndromes      (first_syndromes),
    .lane                 (solved_lane),
    .search_done          (search_done),
    .root_count           (root_count),
    .root_a_group         (root_a_group),
    .root_a_lane          (root_a_lane),
    .root_a_position      (root_a_position),
    .root_b_group         (root_b_group),
    .root_b_lane          (root_b_lane),
    .root_b_position      (root_b_position),
    .result_valid         (result_valid),
    .result_a_group       (result_a_group),
    .result_a_lane        (result_a_lane),
    .result_a_value       (result_a_value),
    .result_a_fix         (result_a_fix),
    .result_b_group       (result_b_group),
    .result_b_lane        (result_b_lane),
    .result_b_value       (result_b_value),
    .result_b_fix         (result_b_fix),
    .result_uncorrectable (result_uncorrectable),
    .result_corrected     (result_corrected),
    .result_lane          (result_lane)
  );

  rs_decoder_results u_results (
    .clk                (clk),
    .rst_n              (rst_n),
    .flush              (flush),
    .push               (result_valid),
    .push_a_group       (result_a_group),
    .push_a_lane        (result_a_lane),
    .push_a_value       (result_a_value),
    .push_a_fix         (result_a_fix),
    .push_b_group       (result_b_group),
    .push_b_lane        (result_b_lane),
    .push_b_value       (result_b_value),
    .push_b_fix         (result_b_fix),
    .push_uncorrectable (result_uncorrectable),
    .push_corrected     (result_corrected),
    .push_lane          (result_lane),
    .pop                (result_pop),
    .empty              (result_empty),
    .head_a_group       (head_a_group),
    .head_a_lane        (head_a_lane),
    .head_a_value       (head_a_value),
    .head_a_fix         (head_a_fix),
    .head_b_group       (head_b_group),
    .head_b_lane        (head_b_lane),
    .head_b_value       (head_b_value),
    .head_b_fix         (head_b_fix),
    .head_uncorrectable (head_uncorrectable),
    .head_corrected     (head_corrected),
    .head_lane          (head_lane)
  );

  rs_decoder_delay_line #(.WIDTH(8 * P), .DEPTH(LINE_DEPTH)) u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .advance     (advance),
    .test_enable (test_enable),
    .in_valid    (group_valid),
    .in_data     (group_data),
    .out_valid   (line_valid),
    .out_data    (line_data)
  );

  rs_decoder_output #(.P(P)) u_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (test_enable),
    .flush               (flush),
    .advance             (advance),
    .output_ready        (output_ready),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .result_empty        (result_empty),
    .result_pop          (result_pop),
    .head_a_group        (head_a_group),
    .head_a_lane         (head_a_lane),
    .head_a_value        (head_a_value),
    .head_a_fix          (head_a_fix),
    .head_b_group        (head_b_group),
    .head_b_lane         (head_b_lane),
    .head_b_value        (head_b_value),
    .head_b_fix          (head_b_fix),
    .head_uncorrectable  (head_uncorrectable),
    .head_corrected      (head_corrected),
    .head_lane           (head_lane),
    .dec_valid           (dec_valid),
    .dec_data            (dec_data),
    .dec_lane            (dec_lane),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_ready           (dec_ready),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

endmodule
