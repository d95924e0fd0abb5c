module clock_control_reset_flag (
  input  logic clk,
  input  logic neighbour_rst_n,
  input  logic test_mode,
  output logic neighbour_in_reset
);

  logic held_n;
  logic clean_n;

  // the synchronizer catches a short pulse, the second stage gives one clean level
  reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (neighbour_rst_n),
    .test_mode (test_mode),
    .rst_n     (held_n)
  );

  sync_bits #(.WIDTH(1)) u_level_sync (
    .clk (clk),
    .d   (held_n),
    .q   (clean_n)
  );

  assign neighbour_in_reset = !clean_n;

endmodule
