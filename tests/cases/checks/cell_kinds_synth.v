// Case of the cell kinds report: four standard cells and an SRAM from synthesis.
module cyllene_pcon (clk_core, d, q);
  input clk_core;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_L \u_rs_decoder/a_reg  (
    .QN(n0),
    .CLK(clk_core),
    .D(d)
  );
  INVx1_ASAP7_75t_L _1_ (
    .A(n0),
    .Y(n1)
  );
  NAND2x1_ASAP7_75t_L _2_ (
    .A(n1),
    .B(tie),
    .Y(q)
  );
  TIEHIx1_ASAP7_75t_L \u_rs_decoder/u_tie_high  (
    .H(tie)
  );
  fakeram_256x64 \u_chunk_fifo/u_ram  (
    .clk(clk_core)
  );
endmodule
