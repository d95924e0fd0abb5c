module lane_buffer_write (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frl_sees_core_reset,
    input  logic        flushing,
    input  logic        lb_wr_valid,
    input  logic        lb_wr_withdraw,
    input  logic [10:0] read_gray_sync,
    output logic        lb_open,
    output logic        lb_room,
    output logic        ram_write,
    output logic [6:0]  ram_address,
    output logic [10:0] write_gray
);

    localparam int ENTRIES = 128;
    localparam int BLOCK_ENTRIES = 32;

    logic [10:0] write_count;
    logic        withdraw;
    logic [10:0] write_count_next;
    logic [10:0] read_count;
    logic [10:0] used_next;

    function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
            gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    assign lb_open = !flushing && !frl_sees_core_reset;
    assign ram_write = lb_wr_valid && lb_open;
    assign withdraw = lb_wr_withdraw && lb_open;
    assign ram_address = write_count[6:0];
    assign write_count_next = write_count + {{10{withdraw}}, ram_write || withdraw};
    assign used_next = write_count_next - read_count;

    // write pointer, held at zero while the crossing is closed
    always_ff @(posedge clk) begin
        if (!rst_n || !lb_open) begin
            write_count <= 11'd0;
            write_gray <= 11'd0;
        end else begin
            write_count <= write_count_next;
            write_gray <= write_count_next ^ (write_count_next >> 1);
        end
    end

    // read pointer copy
    always_ff @(posedge clk) begin
        if (!rst_n || flushing) begin
            read_count <= 11'd0;
        end else begin
            read_count <= gray_to_binary(read_gray_sync);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !lb_open) begin
            lb_room <= 1'b0;
        end else begin
            lb_room <= (used_next <= 11'(ENTRIES - BLOCK_ENTRIES));
        end
    end

endmodule
