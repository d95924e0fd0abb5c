module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  (* anyseq *) logic resolve_late;
  logic arst_n_step = 1'b0;
  logic stage1;
  logic stage2;

  // a release in the solver step before the edge may be missed by stage1 for that edge
  always @($global_clock) arst_n_step <= arst_n;
  wire late = resolve_late && !arst_n_step;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= late ? stage1 : 1'b1;
      stage2 <= stage1;
    end
  end

  reset_bypass u_bypass (
    .rst_func_n (stage2),
    .rst_test_n (arst_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

endmodule
