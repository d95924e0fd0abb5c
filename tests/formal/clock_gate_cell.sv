// logic of the kit's clock gate cell: a latch on ENA or SE, open while CLK
// is low, and an AND with CLK
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA || SE;
  end

  assign GCLK = CLK && enabled;

endmodule
