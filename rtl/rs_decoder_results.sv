module rs_decoder_results (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       push,
  input  logic [5:0] push_a_group,
  input  logic [2:0] push_a_lane,
  input  logic [7:0] push_a_value,
  input  logic       push_a_fix,
  input  logic [5:0] push_b_group,
  input  logic [2:0] push_b_lane,
  input  logic [7:0] push_b_value,
  input  logic       push_b_fix,
  input  logic       push_uncorrectable,
  input  logic       push_corrected,
  input  logic [1:0] push_lane,
  input  logic       pop,
  output logic       empty,
  output logic [5:0] head_a_group,
  output logic [2:0] head_a_lane,
  output logic [7:0] head_a_value,
  output logic       head_a_fix,
  output logic [5:0] head_b_group,
  output logic [2:0] head_b_lane,
  output logic [7:0] head_b_value,
  output logic       head_b_fix,
  output logic       head_uncorrectable,
  output logic       head_corrected,
  output logic [1:0] head_lane
);

  // a result waits while its block moves down the delay line, which holds
  // at most two whole blocks behind the one leaving it
  localparam int DEPTH = 3;
  localparam int WIDTH = 40;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] incoming;
  logic [1:0]       count;

  assign incoming = {push_a_group, push_a_lane, push_a_value, push_a_fix,
                     push_b_group, push_b_lane, push_b_value, push_b_fix,
                     push_uncorrectable, push_corrected, push_lane};

  assign {head_a_group, head_a_lane, head_a_value, head_a_fix,
          head_b_group, head_b_lane, head_b_value, head_b_fix,
          head_uncorrectable, head_corrected, head_lane} = entry[0];

  assign empty = (count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && 2'(i + 1) == count)
          entry[i] <= incoming;
        else if (i + 1 < DEPTH)
          entry[i] <= entry[i + 1];
      end else if (push && 2'(i) == count) begin
        entry[i] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      assert (!pop || !empty);
      assert (!push || pop || count != 2'(DEPTH));
    end
  end

endmodule
