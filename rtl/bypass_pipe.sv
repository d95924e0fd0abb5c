module bypass_pipe (
  input  logic         clk,
  input  logic [160:0] byp_in,
  output logic [160:0] byp_out
);

  logic [160:0] stage1;
  logic [160:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= byp_in;
    stage2 <= stage1;
  end

  assign byp_out = stage2;

endmodule
