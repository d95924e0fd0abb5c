module lane_buffer_formal (
    input  logic core_clk,
    input  logic frl_clk,
    input  logic core_rst_n,
    input  logic frl_rx_rst_n,
    input  logic lb_wr_valid,
    input  logic lb_ready
);

    logic core_rst_sync_n;
    logic frl_rst_n;
    logic core_sees_frl_reset;
    logic frl_sees_core_reset;

    // resets and reset flags as clock_control builds them, in function mode
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_sync_n)
    );

    reset_sync u_frl_reset_sync (
        .clk       (frl_clk),
        .arst_n    (frl_rx_rst_n),
        .test_mode (1'b0),
        .rst_n     (frl_rst_n)
    );

    clock_control_reset_flag u_core_sees_frl (
        .clk                (core_clk),
        .neighbour_rst_n    (frl_rx_rst_n),
        .test_mode          (1'b0),
        .neighbour_in_reset (core_sees_frl_reset)
    );

    clock_control_reset_flag u_frl_sees_core (
        .clk                (frl_clk),
        .neighbour_rst_n    (core_rst_n),
        .test_mode          (1'b0),
        .neighbour_in_reset (frl_sees_core_reset)
    );

    lane_buffer u_lane_buffer (
        .frl_clk             (frl_clk),
        .frl_rst_n           (frl_rst_n),
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_sync_n),
        .frl_sees_core_reset (frl_sees_core_reset),
        .core_sees_frl_reset (core_sees_frl_reset),
        .lb_wr_valid         (lb_wr_valid),
        .lb_wr_data          (256'd0),
        .lb_open             (),
        .lb_room             (),
        .lb_valid            (),
        .lb_data             (),
        .lb_lane             (),
        .lb_first            (),
        .lb_last             (),
        .lb_ready            (lb_ready),
        .lb_flush            (),
        .arrivals            ()
    );

    // frl_rx writes whole blocks of 32 entries, and starts one only when
    // lb_room shows space for it
    logic [4:0] block_left = 5'd0;

    always @(posedge frl_clk) begin
        if (!frl_rst_n || !u_lane_buffer.lb_open)
            block_left <= 5'd0;
        else if (lb_wr_valid)
            block_left <= block_left - 5'd1;
    end

    always @* assume (!lb_wr_valid || block_left != 5'd0 || u_lane_buffer.lb_room);

    // The read side's ready_next is read only in the cycle after a block ends.
    // If the block's own index is still unfinished at that end, ready_next
    // depends on the term 'arrivals[10:5] != block', and the next read differs
    // with the term held at 1 unless a flush clears the read side first.
    logic unfinished_at_end = 1'b0;

    always @(posedge core_clk) begin
        unfinished_at_end <= !u_lane_buffer.u_read.clear && u_lane_buffer.u_read.issue
            && u_lane_buffer.u_read.block_end
            && (u_lane_buffer.u_read.arrivals[10:5] == u_lane_buffer.u_read.block);
    end

    always @(posedge core_clk) begin
        if (!u_lane_buffer.u_read.clear && u_lane_buffer.u_read.credit)
            assert (!unfinished_at_end);
    end

endmodule
