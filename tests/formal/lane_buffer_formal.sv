module lane_buffer_formal (
    input  logic core_clk,
    input  logic frl_clk,
    input  logic core_rst_n,
    input  logic frl_rx_rst_n,
    input  logic lb_wr_valid,
    input  logic lb_wr_withdraw,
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
        .test_enable         (1'b0),
        .frl_sees_core_reset (frl_sees_core_reset),
        .core_sees_frl_reset (core_sees_frl_reset),
        .lb_wr_valid         (lb_wr_valid),
        .lb_wr_withdraw      (lb_wr_withdraw),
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
    // lb_room shows space for it. A lane losing lock after 1 to 31 entries of
    // a block ends the writes, and from the first withdraw pulse on every
    // frl_rx_clk cycle takes one entry back until the count is at the block
    // start again or the crossing closes. The harness lets that first pulse
    // follow the last write at once, where frl_rx leaves a cycle between them.
    logic [4:0] block_left = 5'd0;
    logic       withdrawing = 1'b0;

    always @(posedge frl_clk) begin
        if (!frl_rst_n || !u_lane_buffer.lb_open) begin
            block_left <= 5'd0;
            withdrawing <= 1'b0;
        end else if (lb_wr_valid) begin
            block_left <= block_left - 5'd1;
        end else if (lb_wr_withdraw) begin
            block_left <= block_left + 5'd1;
            withdrawing <= block_left != 5'd31;
        end
    end

    always @* begin
        assume (!lb_wr_valid || block_left != 5'd0 || u_lane_buffer.lb_room);
        assume (!lb_wr_withdraw || !lb_wr_valid && block_left != 5'd0);
        assume (!withdrawing || lb_wr_withdraw || !frl_rst_n || !u_lane_buffer.lb_open);
    end

    // a block of two or more entries withdrawn, then a block begun in its place
    logic block_withdrawn = 1'b0;

    always @(posedge frl_clk) begin
        if (!frl_rst_n || !u_lane_buffer.lb_open)
            block_withdrawn <= 1'b0;
        else if (lb_wr_withdraw && withdrawing && block_left == 5'd31)
            block_withdrawn <= 1'b1;
    end

    always @* begin
        cover_block_begun_again: cover (block_withdrawn && lb_wr_valid && frl_rst_n && u_lane_buffer.lb_open);
    end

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

`ifndef PROPERTY_ONLY
    // Invariants that make the check inductive. Each data_ invariant is
    // proved in a task of its own, in one step from any state where all of
    // them held one solver step earlier, so that together they hold in every
    // reachable state. PROPERTY_ONLY leaves them out.
    function automatic logic [10:0] to_gray(input logic [10:0] count);
        return count ^ (count >> 1);
    endfunction

    function automatic logic [10:0] ahead(input logic [10:0] from, input logic [10:0] to);
        return to - from;
    endfunction

    function automatic logic [10:0] block_start(input logic [10:0] count);
        return {count[10:5], 5'd0};
    endfunction

    // write side
    wire [10:0] write_count = u_lane_buffer.u_write.write_count;
    wire [10:0] write_gray = u_lane_buffer.u_write.write_gray;
    wire [10:0] write_base = block_start(write_count);
    wire        withdraw = u_lane_buffer.u_write.withdraw && frl_rst_n;
    wire [10:0] frl_read_count = u_lane_buffer.u_write.read_count;
    logic [10:0] read_stage1 = 11'd0;
    logic [10:0] read_stage2 = 11'd0;
    wire        need = u_lane_buffer.u_follower.need;
    wire        write_clearing = !frl_rst_n || !u_lane_buffer.lb_open;
    wire        read_copy_clearing = !frl_rst_n || u_lane_buffer.frl_flushing;

    // read side
    wire        clear = u_lane_buffer.u_read.clear;
    logic [10:0] write_stage1 = 11'd0;
    logic [10:0] write_stage2 = 11'd0;
    wire [10:0] arrivals = u_lane_buffer.u_read.arrivals;
    wire [5:0]  block = u_lane_buffer.u_read.block;
    wire [10:0] block_base = {block, 5'd0};
    wire [1:0]  lane = u_lane_buffer.u_read.lane;
    wire [4:0]  entry = u_lane_buffer.u_read.entry;
    wire        active = u_lane_buffer.u_read.active;
    wire [10:0] read_count = u_lane_buffer.u_read.read_count;
    logic [10:0] read_gray_count = 11'd0;
    wire        lane_3_in_flight = u_lane_buffer.u_read.flight_valid && u_lane_buffer.u_read.flight_lane == 2'd3;
    wire [10:0] arrived_ahead = ahead(block_base, arrivals);
    wire        reading = active || u_lane_buffer.u_read.issue;

    // write gray count before the last FRL edge
    logic [10:0] previous_write_gray = 11'd0;
    logic        previous_write_clearing = 1'b0;
    wire [10:0] write_gray_change = write_gray ^ previous_write_gray;

    always @(posedge frl_clk) begin
        previous_write_gray <= write_gray;
        previous_write_clearing <= write_clearing;
    end

    // binary copies of the Gray-coded counts and their synchronizer stages
    always @(posedge core_clk) begin
        write_stage1 <= write_count;
        write_stage2 <= write_stage1;
        read_gray_count <= clear ? 11'd0 : read_count;
    end

    always @(posedge frl_clk) begin
        read_stage1 <= read_gray_count;
        read_stage2 <= read_stage1;
    end

    // a far side flush on its way to the leader, by stage
    wire        need_stage1 = u_lane_buffer.u_leader.u_handshake_sync.stage1[0];
    wire        need_stage2 = u_lane_buffer.u_leader.u_handshake_sync.stage2[0];
    wire        flag_held_n = u_core_sees_frl.u_reset_sync.stage2;
    wire        flag_stage1_n = u_core_sees_frl.u_level_sync.stage1;
    wire        flag_stage2_n = u_core_sees_frl.u_level_sync.stage2;
    wire        flush_at_stage2 = need_stage2 || !flag_stage2_n;
    wire        flush_at_stage1 = flush_at_stage2 || need_stage1 || !flag_stage1_n;
    wire        flush_at_far_side = flush_at_stage1 || need || !flag_held_n;

    // Bookkeeping by solver step. A read epoch starts at the first clk_core
    // edge of a flush or reset, which zeroes the read side's counts. A count
    // is current if it was taken in the present epoch, or, for the FRL
    // side's own counts, if that side last started from zero after the epoch
    // began. A far side flush leaves a boundary between the write count and
    // the copies taken before it, which moves with them towards arrivals.
    logic [23:0] step_state;
    logic        started;
    logic        core_clk_q;
    logic        frl_clk_q;
    logic        clear_q;
    logic        write_clearing_q;
    logic        read_copy_clearing_q;
    logic        zeroed_q;
    logic        far_current_q;
    logic        write_stage1_current_q;
    logic        write_stage2_current_q;
    logic        arrivals_current_q;
    logic        read_stage1_current_q;
    logic        read_stage2_current_q;
    logic        boundary_at_write_q;
    logic        boundary_at_stage1_q;
    logic        boundary_at_stage2_q;
    logic [2:0]  running_edges_q;

    assign {started, core_clk_q, frl_clk_q, clear_q, write_clearing_q, read_copy_clearing_q, zeroed_q, far_current_q,
            write_stage1_current_q, write_stage2_current_q, arrivals_current_q, read_stage1_current_q,
            read_stage2_current_q, boundary_at_write_q, boundary_at_stage1_q, boundary_at_stage2_q,
            running_edges_q} = step_state[18:0];

    wire core_edge = started && core_clk && !core_clk_q;
    wire frl_edge = started && frl_clk && !frl_clk_q;
    wire epoch_start = core_edge && clear_q && !zeroed_q;
    wire zeroed = core_edge ? clear_q : zeroed_q;

    // a far side flush counts only while the read side is held zeroed
    wire zeroed_flush = zeroed_q && clear_q;
    wire write_cleared = frl_edge && write_clearing_q;

    logic far_current;
    always @* begin
        if (epoch_start)
            far_current = frl_edge && read_copy_clearing_q;
        else if (frl_edge && read_copy_clearing_q)
            far_current = zeroed_flush;
        else if (write_cleared)
            far_current = zeroed_flush && read_stage2_current_q;
        else if (frl_edge)
            far_current = far_current_q && read_stage2_current_q;
        else
            far_current = far_current_q;
    end

    wire write_stage1_current = epoch_start ? 1'b0 : core_edge ? far_current_q : write_stage1_current_q;
    wire write_stage2_current = epoch_start ? 1'b0 : core_edge ? write_stage1_current_q : write_stage2_current_q;
    wire arrivals_current = core_edge ? clear_q || write_stage2_current_q : arrivals_current_q;
    wire read_stage1_current = epoch_start ? 1'b0 : frl_edge ? 1'b1 : read_stage1_current_q;
    wire read_stage2_current = epoch_start ? 1'b0 : frl_edge ? read_stage1_current_q : read_stage2_current_q;

    wire boundary_at_write = write_cleared || (core_edge ? 1'b0 : boundary_at_write_q);
    wire boundary_at_stage1 = core_edge ? boundary_at_write_q : boundary_at_stage1_q;
    wire boundary_at_stage2 = core_edge ? boundary_at_stage1_q : boundary_at_stage2_q;

    // clk_core edges run since the read side was last zeroed, up to 7
    wire [2:0] running_edges = zeroed ? 3'd0
        : core_edge && running_edges_q != 3'd7 ? running_edges_q + 3'd1 : running_edges_q;
    wire counts_past_boundary = far_current && (boundary_at_write || boundary_at_stage1 || boundary_at_stage2)
        || write_stage1_current && (boundary_at_stage1 || boundary_at_stage2) || write_stage2_current && boundary_at_stage2;

    // arrivals and the write count come from one start of the FRL side
    wire same_start = far_current && !boundary_at_write && !boundary_at_stage1 && !boundary_at_stage2;

    lane_buffer_step_register u_step_register (
        .clock (1'b0),
        .d     ({5'd0, 1'b1, core_clk, frl_clk, clear, write_clearing, read_copy_clearing, zeroed, far_current,
                 write_stage1_current, write_stage2_current, arrivals_current, read_stage1_current,
                 read_stage2_current, boundary_at_write, boundary_at_stage1, boundary_at_stage2, running_edges}),
        .q     (step_state)
    );

    always @* begin
        // local relations of each side
        data_write_gray: assert (write_gray == to_gray(write_count));
        data_write_stage1_gray: assert (u_lane_buffer.u_write_sync.stage1 == to_gray(write_stage1));
        data_write_stage2_gray: assert (u_lane_buffer.u_write_sync.stage2 == to_gray(write_stage2));
        data_read_gray: assert (u_lane_buffer.u_read.read_gray == to_gray(read_gray_count));
        data_read_stage1_gray: assert (u_lane_buffer.u_read_sync.stage1 == to_gray(read_stage1));
        data_read_stage2_gray: assert (u_lane_buffer.u_read_sync.stage2 == to_gray(read_stage2));
        data_block_left: assert (5'(block_left + write_count[4:0]) == 5'd0);
        data_read_count: assert (read_count == {block, lane == 2'd3 ? entry : 5'd0});
        data_read_gray_count: assert (11'(read_gray_count + {10'd0, lane_3_in_flight}) == read_count);
        data_active: assert (active == (lane != 2'd0 || entry != 5'd0));
        data_block_moved_idle: assert (!u_lane_buffer.u_read.block_moved || !active);
        if (!clear)
            data_block_plus_one: assert (u_lane_buffer.u_read.block_plus_one == 6'(block + 6'd1));
        // the first read issues on the third edge after the read side starts
        if (!zeroed && running_edges <= 3'd1)
            data_start_ready: assert (!u_lane_buffer.u_read.ready_current && !u_lane_buffer.u_read.ready_next
                && !u_lane_buffer.u_read.block_moved);
        if (!zeroed && running_edges <= 3'd2)
            data_start_idle: assert (!active && entry == 5'd0 && !u_lane_buffer.u_read.flight_valid);
        if (!zeroed && running_edges <= 3'd3)
            data_start_counts: assert (read_count == 11'd0 && block == 6'd0 && lane == 2'd0
                && entry <= 5'd1 && !lane_3_in_flight && read_gray_count == 11'd0);
        if (zeroed) begin
            data_zeroed_read_stage1: assert (!read_stage1_current || read_stage1 == 11'd0);
            data_zeroed_read_stage2: assert (!read_stage2_current || read_stage2 == 11'd0);
            data_zeroed_far: assert (!far_current || frl_read_count == 11'd0);
        end
        if (running_edges == 3'd0)
            data_cleared: assert (read_count == 11'd0 && read_gray_count == 11'd0 && arrivals == 11'd0
                && block == 6'd0 && (u_lane_buffer.u_read.block_plus_one == 6'd1 || !zeroed) && !active
                && !u_lane_buffer.u_read.flight_valid
                && !u_lane_buffer.u_read.block_moved && !u_lane_buffer.u_read.ready_current
                && !u_lane_buffer.u_read.ready_next);

        // a block is read only once it has arrived
        if (arrivals_current) begin
            data_arrived_window: assert (ahead(read_count, arrivals) <= 11'd128);
        end
        if (arrivals_current && !clear) begin
            data_arrived_active: assert (!active || arrived_ahead >= 11'd32);
            data_arrived_ready_current: assert (u_lane_buffer.u_read.block_moved
                || !u_lane_buffer.u_read.ready_current || arrived_ahead >= 11'd32);
            data_arrived_ready_next: assert (!u_lane_buffer.u_read.block_moved || !u_lane_buffer.u_read.ready_next
                || arrived_ahead >= 11'd32);
        end
        data_ends_finished: assert (!unfinished_at_end);

        // current counts keep their order around the loop: read count copies
        // on the FRL side, read count, arrivals, write count copies on the
        // core side, write count, and at most 128 entries beyond the FRL
        // side's read count. A withdrawal can take the write count back below
        // a copy of it, so the copies and the write count keep their order by
        // block start only, and the read count stays behind the write count's
        // block start.
        if (far_current) begin
            data_far_read_before_write: assert (ahead(frl_read_count, read_count)
                <= ahead(frl_read_count, write_count));
            data_far_read_before_base: assert (ahead(read_count, write_base) <= ahead(read_count, write_count));
            data_far_write_window: assert ({1'b0, ahead(frl_read_count, write_count)} + {7'd0, block_left} <= 12'd128);
            data_far_room: assert (!u_lane_buffer.lb_room || ahead(frl_read_count, write_count) <= 11'd96);
            data_gray_count_window: assert (ahead(read_gray_count, read_count) <= ahead(read_gray_count, write_count)
                && {1'b0, ahead(read_gray_count, write_count)} + {7'd0, block_left} <= 12'd128);
        end
        if (far_current)
            data_far_read_order: assert (ahead(frl_read_count, read_gray_count) <= ahead(frl_read_count, read_count)
                && ahead(frl_read_count, read_count) <= 11'd128);
        if (read_stage2_current)
            data_stage2_read_order: assert (ahead(read_stage2, read_gray_count) <= ahead(read_stage2, read_count)
                && ahead(read_stage2, read_count) <= 11'd128);
        if (read_stage1_current)
            data_stage1_read_order: assert (ahead(read_stage1, read_gray_count) <= ahead(read_stage1, read_count)
                && ahead(read_stage1, read_count) <= 11'd128);
        if (far_current && read_stage2_current)
            data_far_behind_stage2: assert (ahead(frl_read_count, read_stage2)
                <= ahead(frl_read_count, read_gray_count));
        if (far_current && read_stage1_current)
            data_far_behind_stage1: assert (ahead(frl_read_count, read_stage1)
                <= ahead(frl_read_count, read_gray_count));
        if (read_stage2_current && read_stage1_current)
            data_stage2_behind_stage1: assert (ahead(read_stage2, read_stage1) <= ahead(read_stage2, read_gray_count));
        if (read_stage2_current && far_current)
            data_stage2_write_window: assert ({1'b0, ahead(read_stage2, write_count)} + {7'd0, block_left} <= 12'd128
                && ahead(read_stage2, read_count) <= ahead(read_stage2, write_count));
        if (read_stage1_current && far_current)
            data_stage1_write_window: assert ({1'b0, ahead(read_stage1, write_count)} + {7'd0, block_left} <= 12'd128
                && ahead(read_stage1, read_count) <= ahead(read_stage1, write_count));
        if (write_stage1_current) begin
            data_write_stage1_window: assert (ahead(read_gray_count, read_count) <= ahead(read_gray_count, write_stage1)
                && ahead(read_gray_count, write_stage1) <= 11'd128);
            if (far_current && !boundary_at_write)
                data_write_stage1_behind_write: assert (ahead(block_base, block_start(write_stage1))
                    <= ahead(block_base, write_base));
            if (read_stage2_current)
                data_write_stage1_stage2: assert (ahead(read_stage2, read_count) <= ahead(read_stage2, write_stage1)
                    && ahead(read_stage2, write_stage1) <= 11'd128);
            if (read_stage1_current)
                data_write_stage1_stage1: assert (ahead(read_stage1, read_count) <= ahead(read_stage1, write_stage1)
                    && ahead(read_stage1, write_stage1) <= 11'd128);
        end
        if (write_stage2_current) begin
            data_write_stage2_window: assert (ahead(read_gray_count, read_count) <= ahead(read_gray_count, write_stage2)
                && ahead(read_gray_count, write_stage2) <= 11'd128);
            if (write_stage1_current && !boundary_at_stage1)
                data_write_stage2_behind_stage1: assert (ahead(block_base, block_start(write_stage2))
                    <= ahead(block_base, block_start(write_stage1)));
            if (far_current && !boundary_at_write && !boundary_at_stage1)
                data_write_stage2_behind_write: assert (ahead(block_base, block_start(write_stage2))
                    <= ahead(block_base, write_base));
            if (read_stage2_current)
                data_write_stage2_stage2: assert (ahead(read_stage2, read_count) <= ahead(read_stage2, write_stage2)
                    && ahead(read_stage2, write_stage2) <= 11'd128);
            if (read_stage1_current)
                data_write_stage2_stage1: assert (ahead(read_stage1, read_count) <= ahead(read_stage1, write_stage2)
                    && ahead(read_stage1, write_stage2) <= 11'd128);
        end
        if (arrivals_current) begin
            data_arrivals_window: assert (ahead(read_gray_count, read_count) <= ahead(read_gray_count, arrivals)
                && ahead(read_gray_count, arrivals) <= 11'd128);
            if (write_stage2_current && !boundary_at_stage2)
                data_arrivals_behind_write_stage2: assert (ahead(block_base, block_start(arrivals))
                    <= ahead(block_base, block_start(write_stage2)));
            if (write_stage1_current && !boundary_at_stage1 && !boundary_at_stage2)
                data_arrivals_behind_write_stage1: assert (ahead(block_base, block_start(arrivals))
                    <= ahead(block_base, block_start(write_stage1)));
            if (far_current && !boundary_at_write && !boundary_at_stage1 && !boundary_at_stage2)
                data_arrivals_behind_write: assert (ahead(block_base, block_start(arrivals))
                    <= ahead(block_base, write_base));
            if (read_stage2_current)
                data_arrivals_stage2: assert (ahead(read_stage2, read_count) <= ahead(read_stage2, arrivals)
                    && ahead(read_stage2, arrivals) <= 11'd128);
            if (read_stage1_current)
                data_arrivals_stage1: assert (ahead(read_stage1, read_count) <= ahead(read_stage1, arrivals)
                    && ahead(read_stage1, arrivals) <= 11'd128);
        end

        // withdrawal of a broken block
        if (!previous_write_clearing)
            data_write_gray_step: assert ((write_gray_change & (write_gray_change - 11'd1)) == 11'd0);
        if (same_start && !clear && reading)
            data_read_block_complete: assert (ahead(block_base, write_base) >= 11'd32
                && ahead(block_base, write_base) <= 11'd128);
        if (same_start && !clear && withdraw)
            data_withdraw_unread: assert (ahead(block_base, write_count - 11'd1) >= (reading ? 11'd32 : 11'd0)
                && ahead(block_base, write_count - 11'd1) < 11'd128);

        // while the read side runs, every count it can see is current or
        // overtaken by a flush that reaches the leader first
        // (proved by the control task of make formal-lane-buffer, assumed by its data tasks)
        if (!clear) begin
            control_arrivals: assert (arrivals_current);
            control_write_stage2: assert (write_stage2_current && !boundary_at_stage2 || flush_at_stage2);
            control_write_stage1: assert (write_stage1_current && !boundary_at_stage1 || flush_at_stage1);
            control_far_side: assert (far_current && !boundary_at_write || flush_at_far_side);
            control_read_stages: assert (read_stage1_current && read_stage2_current);
        end
        if (!zeroed && counts_past_boundary)
            control_boundary_soon: assert (running_edges <= 3'd3);
    end
`endif

endmodule
