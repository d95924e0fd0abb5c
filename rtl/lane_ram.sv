module lane_ram (
  input  logic        test_enable,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk_in      (wclk),
    .enable      (wen),
    .test_enable (test_enable),
    .clk_out     (write_clk)
  );

  clock_gate u_read_gate (
    .clk_in      (rclk),
    .enable      (ren),
    .test_enable (test_enable),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
