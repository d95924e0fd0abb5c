module clock_control_sync_fall (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(negedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
