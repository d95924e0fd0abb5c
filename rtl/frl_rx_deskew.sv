module frl_rx_deskew (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         strobe,
    input  logic [3:0]   lane_aligned,
    input  logic [3:0]   lane_start,
    input  logic [143:0] lane_word,
    output logic         locked,
    output logic         out_valid,
    output logic         out_start,
    output logic [143:0] out_word
);

    localparam int MAX_SKEW = 8;

    logic [3:0][MAX_SKEW-1:0][37:0] history;
    logic [3:0]  delay [4];
    logic [3:0]  since [4];
    logic [3:0]  started;

    logic [3:0]  tap_delay [4];
    logic [37:0] tap [4];
    logic [3:0]  tap_aligned;
    logic [3:0]  tap_start;
    logic [3:0]  new_start;
    logic [3:0]  started_next;
    logic [3:0]  since_next [4];
    logic        window_over;
    logic        taps_agree;
    logic [4*MAX_SKEW-1:0] history_clk;

    // word history per lane, newest first; the output stays locked until a
    // word that lost alignment reaches its tap. While locked, a lane's depths
    // at or beyond its delay are never read, so their clocks stop; every depth
    // reloads while unlocked, before a new delay can be measured.
    for (genvar index = 0; index < 4 * MAX_SKEW; index++) begin : g_history
        localparam int LANE = index / MAX_SKEW;
        localparam int DEPTH = index % MAX_SKEW;

        logic [37:0] word;

        clock_gate u_gate (
            .clk_in      (clk),
            .enable      (strobe && (!locked || 4'(DEPTH) < delay[LANE])),
            .test_enable (test_enable),
            .clk_out     (history_clk[index])
        );

        if (DEPTH == 0) begin : g_first
            always_ff @(posedge history_clk[index]) begin
                word <= {lane_aligned[LANE], lane_start[LANE], lane_word[36*LANE+:36]};
            end
        end else begin : g_next
            always_ff @(posedge history_clk[index]) begin
                word <= history[LANE][DEPTH-1];
            end
        end

        assign history[LANE][DEPTH] = word;
    end

    // taps at the measured delays; in the word that completes the
    // measurement they come from the new figures
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            tap_delay[lane] = locked ? delay[lane] : since_next[lane];
            if (tap_delay[lane] == 4'd0) begin
                tap[lane] = {lane_aligned[lane], lane_start[lane], lane_word[36*lane+:36]};
            end else begin
                tap[lane] = history[lane][3'(tap_delay[lane] - 4'd1)];
            end
            tap_start[lane] = tap[lane][36];
            tap_aligned[lane] = tap[lane][37];
        end
    end

    assign taps_agree = (tap_aligned == 4'hF) && ((tap_start == 4'h0) || (tap_start == 4'hF));

    // skew measurement: every lane must show a block start within MAX_SKEW
    // words of the first one
    always_comb begin
        new_start = lane_start & ~started;
        started_next = started | lane_start;
        window_over = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            since_next[lane] = new_start[lane] ? 4'd0 : since[lane] + 4'd1;
            if (started[lane] && since[lane] == 4'(MAX_SKEW)) begin
                window_over = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
            started <= 4'h0;
            for (int lane = 0; lane < 4; lane++) begin
                delay[lane] <= 4'd0;
                since[lane] <= 4'd0;
            end
        end else if (strobe) begin
            if (locked) begin
                if (!taps_agree) begin
                    locked <= 1'b0;
                    started <= 4'h0;
                end
            end else if (lane_aligned != 4'hF) begin
                started <= 4'h0;
            end else if (window_over) begin
                started <= lane_start;
                for (int lane = 0; lane < 4; lane++) begin
                    since[lane] <= 4'd0;
                end
            end else begin
                started <= started_next;
                for (int lane = 0; lane < 4; lane++) begin
                    since[lane] <= since_next[lane];
                    delay[lane] <= since_next[lane];
                end
                if (started_next == 4'hF) begin
                    locked <= 1'b1;
                end
            end
        end
    end

    // deskewed output
    logic lock_now;

    assign lock_now = locked ? taps_agree
                             : ((lane_aligned == 4'hF) && !window_over && (started_next == 4'hF));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= strobe && lock_now;
        end
    end

    always_ff @(posedge clk) begin
        if (strobe) begin
            out_start <= tap_start[0];
            for (int lane = 0; lane < 4; lane++) begin
                out_word[36*lane+:36] <= tap[lane][35:0];
            end
        end
    end

endmodule
