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

  logic             clear;
  logic             line_clk;
  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] data [DEPTH];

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

  always_ff @(posedge line_clk) begin
    data[0] <= in_data;
    for (int i = 1; i < DEPTH; i++)
      data[i] <= data[i - 1];
  end

  assign out_valid = valid[DEPTH-1];
  assign out_data = data[DEPTH-1];

endmodule
