module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* anyseq *) logic [WIDTH-1:0] resolve_late;
  logic [WIDTH-1:0] d_step = '0;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // a bit that changed in the solver step before the edge may keep its old value for that edge
  always @($global_clock) d_step <= d;
  wire [WIDTH-1:0] late = resolve_late & (d ^ d_step);

  always_ff @(posedge clk) begin
    stage1 <= (late & stage1) | (~late & d);
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
