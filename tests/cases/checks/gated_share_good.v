// Case of the gated share report: two functional gates, one rate gate in the
// clock generation, three flip-flops (two gated) and an SRAM with a gated clock.
module gated_share_good (clk_core, scan_en, d, q);
  input clk_core;
  input scan_en;
  input d;
  output q;
  ICGx2_ASAP7_75t_L \u_clock_control/u_gate_a/u_icg  (
    .GCLK(root),
    .CLK(clk_core),
    .ENA(d),
    .SE(scan_en)
  );
  ICGx2_ASAP7_75t_L \u_rs_decoder/u_gate/u_icg  (
    .GCLK(gclk0),
    .CLK(root),
    .ENA(d),
    .SE(scan_en)
  );
  ICGx2_ASAP7_75t_L \u_chunk_fifo/u_ram_gate/u_icg  (
    .GCLK(gclk1),
    .CLK(root),
    .ENA(d),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_L \u_rs_decoder/a_reg  (
    .QN(n0),
    .CLK(gclk0),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_L \u_rs_decoder/b_reg  (
    .QN(n1),
    .CLK(gclk0),
    .D(n0)
  );
  DFFHQNx1_ASAP7_75t_L \u_bypass_pipe/c_reg  (
    .QN(q),
    .CLK(root),
    .D(n1)
  );
  fakeram_256x64 \u_chunk_fifo/u_ram  (
    .clk(gclk1),
    .ce_in(d)
  );
endmodule
