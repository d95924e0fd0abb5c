module interleave_buffer_formal (
    input logic step_clk,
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
        .entry_load         (),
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

`ifndef NO_HELPERS
    function automatic logic [10:0] from_gray(logic [10:0] gray);
        logic [10:0] binary;
        for (int i = 0; i < 11; i++)
            binary[i] = ^(gray >> i);
        return binary;
    endfunction

    // The sby script maps every flop on step_clk to a flop of the solver's
    // step, so these registers see each step of the two free clocks.
    logic core_clk_q = 1'b1;
    logic dp_clk_q = 1'b1;
    logic core_clear_q = 1'b1;
    logic dp_clear_q = 1'b1;

    wire core_clear = !core_rst_sync_n || ib_flush;
    wire dp_clear = !dp_rst_n || u_read.flushing;
    wire core_edge = core_clk && !core_clk_q;
    wire dp_edge = dp_clk && !dp_clk_q;

    always_ff @(posedge step_clk) begin
        core_clk_q <= core_clk;
        dp_clk_q <= dp_clk;
        core_clear_q <= core_clear;
        dp_clear_q <= dp_clear;
    end

    // each side's counts restart from zero at the first clearing edge after it was open
    logic core_zero_q = 1'b1;
    logic dp_zero_q = 1'b1;
    wire core_zero = core_edge ? core_clear_q : core_zero_q;
    wire dp_zero = dp_edge ? dp_clear_q : dp_zero_q;
    wire core_start = core_edge && core_clear_q && !core_zero_q;
    wire dp_start = dp_edge && dp_clear_q && !dp_zero_q;

    // generation numbers of the two sides, and the ones their copies were taken in
    logic [1:0] core_gen_q = 2'd0;
    logic [1:0] dp_gen_q = 2'd0;
    logic [1:0] s1_gen_q = 2'd0;
    logic [1:0] s2_gen_q = 2'd0;
    logic [1:0] wd_gen_q = 2'd0;
    logic [1:0] c1_gen_q = 2'd0;
    logic [1:0] c2_gen_q = 2'd0;
    logic [1:0] rc_gen_q = 2'd0;
    wire  [1:0] core_gen = core_gen_q + {1'b0, core_start};
    wire  [1:0] dp_gen = dp_gen_q + {1'b0, dp_start};
    wire  [1:0] s1_gen = dp_edge ? core_gen_q : s1_gen_q;
    wire  [1:0] s2_gen = dp_edge ? s1_gen_q : s2_gen_q;
    wire  [1:0] wd_gen = dp_edge ? s2_gen_q : wd_gen_q;
    wire  [1:0] c1_gen = core_edge ? dp_gen_q : c1_gen_q;
    wire  [1:0] c2_gen = core_edge ? c1_gen_q : c2_gen_q;
    wire  [1:0] rc_gen = core_edge ? c2_gen_q : rc_gen_q;

    // linked[core][dp]: the core generation that many back and the dp one
    // were both at zero at one step, with both pipelines holding only the
    // current generation of their source
    logic [1:0][1:0] linked_q = 4'b0001;
    logic [1:0][1:0] linked;
    wire fresh = s1_gen == core_gen && s2_gen == core_gen && c1_gen == dp_gen && c2_gen == dp_gen;
    always_comb begin
        linked = linked_q;
        if (core_start) begin
            linked[1] = linked[0];
            linked[0] = 2'b00;
        end
        if (dp_start) begin
            linked[0][1] = linked[0][0];
            linked[1][1] = linked[1][0];
            linked[0][0] = 1'b0;
            linked[1][0] = 1'b0;
        end
        if (core_zero && dp_zero && fresh)
            linked[0][0] = 1'b1;
    end

    always_ff @(posedge step_clk) begin
        core_zero_q <= core_zero;
        dp_zero_q <= dp_zero;
        core_gen_q <= core_gen;
        dp_gen_q <= dp_gen;
        s1_gen_q <= s1_gen;
        s2_gen_q <= s2_gen;
        wd_gen_q <= wd_gen;
        c1_gen_q <= c1_gen;
        c2_gen_q <= c2_gen;
        rc_gen_q <= rc_gen;
        linked_q <= linked;
    end

    // the ring of counts: core write count, its two dp stages, the dp copy,
    // the dp read count, its two core stages, the core copy; a cleared copy
    // belongs to the count beside it
    logic [7:0][10:0] count;
    logic [7:0]       dp_kind;
    logic [7:0][1:0]  age;
    always_comb begin
        count[0] = u_write.write_count_q;
        count[1] = from_gray(u_read.u_write_count_sync.stage1);
        count[2] = from_gray(u_read.u_write_count_sync.stage2);
        count[3] = u_read.write_count_q;
        count[4] = u_read.read_count_q;
        count[5] = from_gray(u_write.u_read_count_sync.stage1);
        count[6] = from_gray(u_write.u_read_count_sync.stage2);
        count[7] = u_write.read_count_q;
        dp_kind = {!core_zero, 3'b111, dp_zero, 3'b000};
        age[0] = 2'd0;
        age[1] = core_gen - s1_gen;
        age[2] = core_gen - s2_gen;
        age[3] = dp_zero ? 2'd0 : core_gen - wd_gen;
        age[4] = 2'd0;
        age[5] = dp_gen - c1_gen;
        age[6] = dp_gen - c2_gen;
        age[7] = core_zero ? 2'd0 : dp_gen - rc_gen;
    end

    function automatic logic consistent(int i, int j);
        if (dp_kind[i] == dp_kind[j])
            return age[i] == age[j];
        else if (age[i] > 2'd1 || age[j] > 2'd1)
            return 1'b0;
        else if (!dp_kind[i])
            return linked[age[i][0]][age[j][0]];
        else
            return linked[age[j][0]][age[i][0]];
    endfunction

    // Generation facts, proved as assertions by the facts task of this check.
    // A side is open only with its copy of the far count from a linked generation.
    always_comb begin
        assume (2'(core_gen - s1_gen) <= 2'(core_gen - s2_gen) && 2'(core_gen - s2_gen) <= 2'(core_gen - wd_gen)
               && 2'(core_gen - wd_gen) <= 2'd1);
        assume (2'(dp_gen - c1_gen) <= 2'(dp_gen - c2_gen) && 2'(dp_gen - c2_gen) <= 2'(dp_gen - rc_gen)
               && 2'(dp_gen - rc_gen) <= 2'd1);
        if (!core_zero)
            assume (s1_gen == core_gen && s2_gen == core_gen && (dp_zero || wd_gen == core_gen));
        if (!dp_zero)
            assume (c1_gen == dp_gen && c2_gen == dp_gen && (core_zero || rc_gen == dp_gen));
        for (int c = 0; c < 2; c++)
            for (int d = 0; d < 2; d++)
                if (linked[c][d])
                    for (int i = 0; i < 8; i++)
                        assume (age[i] <= (dp_kind[i] ? 2'(d) : 2'(c)));
        if (!core_clear)
            assume (consistent(0, 7));
        if (!dp_clear)
            assume (consistent(3, 4));
        if (linked[0][0])
            assume (age == '0);
    end

    always_comb begin
        assert (u_write.write_count_gray == (count[0] ^ (count[0] >> 1)));
        assert (u_read.read_count_gray == (count[4] ^ (count[4] >> 1)));
        if (core_zero)
            assert (count[0] == 11'd0 && count[7] == 11'd0 && !u_write.room_q);
        if (dp_zero)
            assert (count[3] == 11'd0 && count[4] == 11'd0);
        // counts of an era in which a side is still at zero are zero
        for (int i = 1; i < 8; i++) begin
            if (core_zero && !dp_kind[i] && age[i] == 2'd0)
                assert (count[i] == 11'd0);
            if (dp_zero && dp_kind[i] && age[i] == 2'd0)
                assert (count[i] == 11'd0);
            // a dp generation linked to a core one that is linked to the next never counted
            if ((linked[0][0] && linked[0][1] || linked[1][0] && linked[1][1]) && dp_kind[i] && age[i] == 2'd1)
                assert (count[i] == 11'd0);
            if (linked[0][1] && linked[1][1] && !dp_kind[i] && age[i] == 2'd1)
                assert (count[i] == 11'd0);
        end
        if (!core_clear && u_write.room_q)
            assert (11'(count[0] - count[7]) <= 11'd63);
        for (int i = 0; i < 8; i++)
            for (int j = i + 1; j < 8; j++)
                if (consistent(i, j))
                    assert (11'(count[i] - count[j]) <= 11'd64);
    end
`endif

endmodule
