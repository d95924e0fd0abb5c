module interleave_buffer_formal (
    input logic core_clk,
    input logic dp_clk,
    input logic core_rst_n,
    input logic dp_tx_rst_n,
    input logic ib_wr_valid,
    input logic ib_wr_tag
);

    logic core_rst_sync_n;
    logic dp_rst_n;
    logic core_sees_dp_reset;
    logic dp_sees_core_reset;

    logic        flush_req;
    logic        flush_ack;
    logic        flush_need;
    logic        flush_req_phase;
    logic        flush_ack_phase;
    logic        flush_resetting;
    logic        ib_flush;
    logic        ib_wr_ready;
    logic [63:0] tags;
    logic [10:0] write_count_gray;
    logic [10:0] read_count_gray;
    logic [10:0] departure_gray;

    // resets and reset flags as clock_control builds them, in function mode
    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_rst_sync_n)
    );

    reset_sync u_dp_reset_sync (
        .clk       (dp_clk),
        .arst_n    (dp_tx_rst_n),
        .test_mode (1'b0),
        .rst_n     (dp_rst_n)
    );

    clock_control_reset_flag u_core_sees_dp (
        .clk                (core_clk),
        .neighbour_rst_n    (dp_tx_rst_n),
        .test_mode          (1'b0),
        .neighbour_in_reset (core_sees_dp_reset)
    );

    clock_control_reset_flag u_dp_sees_core (
        .clk                (dp_clk),
        .neighbour_rst_n    (core_rst_n),
        .test_mode          (1'b0),
        .neighbour_in_reset (dp_sees_core_reset)
    );

    dp_tx_write u_write (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .neighbour_in_reset (core_sees_dp_reset),
        .ack_async          (flush_ack),
`ifdef FLUSH_PHASE
        .ack_phase_async    (flush_ack_phase),
        .resetting_async    (flush_resetting),
        .req_phase          (flush_req_phase),
`endif
        .need_async         (flush_need),
        .req                (flush_req),
        .flushing           (ib_flush),
        .ib_wr_valid        (ib_wr_valid),
        .ib_wr_tag          (ib_wr_tag),
        .ib_wr_ready        (ib_wr_ready),
        .ram_wen            (),
        .ram_waddr          (),
        .tags               (tags),
        .write_count_gray   (write_count_gray),
        .read_count_async   (read_count_gray),
        .departure_async    (departure_gray),
        .departures         ()
    );

    dp_tx_read u_read (
        .clk                (dp_clk),
        .rst_n              (dp_rst_n),
        .neighbour_in_reset (dp_sees_core_reset),
        .req_async          (flush_req),
        .ack                (flush_ack),
`ifdef FLUSH_PHASE
        .req_phase_async    (flush_req_phase),
        .ack_phase          (flush_ack_phase),
        .resetting          (flush_resetting),
`endif
        .need               (flush_need),
        .write_count_async  (write_count_gray),
        .read_count_gray    (read_count_gray),
        .departure_gray     (departure_gray),
        .tags               (tags),
        .ram_ren            (),
        .ram_raddr          (),
        .scramble_start     (),
        .scramble_header    (),
        .append             (),
        .append_position    (),
        .clear              (),
        .frame_data         (),
        .frame_start        (),
        .frame_header       (),
        .consume            (),
        .send_valid         (),
        .encode_start       (),
        .encode             (),
        .parity_high        (),
        .parity_low         ()
    );

    // The DP side reads an entry only when its copy of the write count is
    // ahead of its read count. Outside a flush that copy must never be more
    // than the buffer's 64 entries ahead, which it would be after counting
    // entries that the core side wrote before a flush that the DP side
    // missed, or after the DP side cleared its read count without the core
    // side clearing its write count.
    always @(posedge dp_clk) begin
        if (dp_rst_n && !u_read.flushing)
            assert (11'(u_read.write_count_q - u_read.read_count_q) <= 11'd64);
    end

endmodule
