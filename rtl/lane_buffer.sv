module lane_buffer (
    input  logic         frl_clk,
    input  logic         frl_rst_n,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         test_enable,
    input  logic         frl_sees_core_reset,
    input  logic         core_sees_frl_reset,
    input  logic         lb_wr_valid,
    input  logic         lb_wr_withdraw,
    input  logic [255:0] lb_wr_data,
    output logic         lb_open,
    output logic         lb_room,
    output logic         lb_valid,
    output logic [63:0]  lb_data,
    output logic [1:0]   lb_lane,
    output logic         lb_first,
    output logic         lb_last,
    input  logic         lb_ready,
    output logic         lb_flush,
    output logic [10:0]  arrivals
);

    logic        flush_req;
    logic        flush_ack;
    logic        flush_req_phase;
    logic        flush_ack_phase;
    logic        flush_resetting;
    logic        flush_need;
    logic        frl_flushing;

    logic [10:0] write_gray;
    logic [10:0] write_gray_sync;
    logic [10:0] read_gray;
    logic [10:0] read_gray_sync;

    logic        ram_write;
    logic [6:0]  write_address;
    logic [3:0]  ram_read;
    logic [6:0]  read_address;
    logic [255:0] ram_data;

    // frl side
    flush_follower u_follower (
        .clk                (frl_clk),
        .rst_n              (frl_rst_n),
        .neighbour_in_reset (frl_sees_core_reset),
        .req_async          (flush_req),
        .req_phase_async    (flush_req_phase),
        .ack                (flush_ack),
        .ack_phase          (flush_ack_phase),
        .need               (flush_need),
        .resetting          (flush_resetting),
        .flushing           (frl_flushing)
    );

    sync_bits #(.WIDTH(11)) u_read_sync (
        .clk (frl_clk),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    lane_buffer_write u_write (
        .clk                 (frl_clk),
        .rst_n               (frl_rst_n),
        .frl_sees_core_reset (frl_sees_core_reset),
        .flushing            (frl_flushing),
        .lb_wr_valid         (lb_wr_valid),
        .lb_wr_withdraw      (lb_wr_withdraw),
        .read_gray_sync      (read_gray_sync),
        .lb_open             (lb_open),
        .lb_room             (lb_room),
        .ram_write           (ram_write),
        .ram_address         (write_address),
        .write_gray          (write_gray)
    );

    // core side
    flush_leader u_leader (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .neighbour_in_reset (core_sees_frl_reset),
        .ack_async          (flush_ack),
        .ack_phase_async    (flush_ack_phase),
        .need_async         (flush_need),
        .resetting_async    (flush_resetting),
        .req                (flush_req),
        .req_phase          (flush_req_phase),
        .flushing           (lb_flush)
    );

    sync_bits #(.WIDTH(11)) u_write_sync (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    lane_buffer_read u_read (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .test_enable     (test_enable),
        .flushing        (lb_flush),
        .write_gray_sync (write_gray_sync),
        .read_gray       (read_gray),
        .arrivals        (arrivals),
        .ram_read        (ram_read),
        .ram_address     (read_address),
        .ram_data        (ram_data),
        .lb_valid        (lb_valid),
        .lb_data         (lb_data),
        .lb_lane         (lb_lane),
        .lb_first        (lb_first),
        .lb_last         (lb_last),
        .lb_ready        (lb_ready)
    );

    // one SRAM per lane, all written at one address
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        lane_ram u_ram (
            .test_enable (test_enable),
            .wclk        (frl_clk),
            .wen         (ram_write),
            .waddr       (write_address),
            .wdata       (lb_wr_data[64*lane+:64]),
            .rclk        (core_clk),
            .ren         (ram_read[lane]),
            .raddr       (read_address),
            .rdata       (ram_data[64*lane+:64])
        );
    end

endmodule
