module rs_decoder_delay_line #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 71
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             advance,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic                        clear;
  logic                        line_clk;
  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0]            pointer;
  logic [DEPTH-1:0][WIDTH-1:0] data;

  assign clear = !rst_n || flush;

  // the gate also opens for a clear, so that the valid bits see it
  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (advance || clear),
    .test_enable (test_enable),
    .clk_out     (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (clear)
      valid <= '0;
    else
      valid <= {valid[DEPTH-2:0], in_valid};
  end

  // one-hot row pointer. It may also turn on a flush, because every row it
  // passes then holds only entries that the cleared valid bits no longer mark.
  always_ff @(posedge line_clk) begin
    if (!rst_n)
      pointer <= DEPTH'(1);
    else
      pointer <= {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  end

  // circular rows, one clocked an advance
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (advance && in_valid && pointer[row]),
      .test_enable (test_enable),
      .clk_out     (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= in_data;
    end

    assign data[row] = stored;
  end

  // the row under the pointer is the oldest, written DEPTH - 1 advances ago
  always_comb begin
    out_data = '0;
    for (int row = 0; row < DEPTH; row++)
      out_data = out_data | (data[row] & {WIDTH{pointer[row]}});
  end

  assign out_valid = valid[DEPTH-1];

endmodule
