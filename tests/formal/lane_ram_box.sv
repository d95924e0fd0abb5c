(* blackbox *)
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
endmodule
