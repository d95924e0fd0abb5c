// a register of the solver's own step, for the check's bookkeeping; read
// with read_verilog, which takes the gclk attribute
module lane_buffer_step_register (
    (* gclk *) input wire clock,
    input  wire [23:0] d,
    output reg  [23:0] q
);

    initial q = 24'd0;

    always @(posedge clock)
        q <= d;

endmodule
