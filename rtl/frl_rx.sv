module frl_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         frl_sees_core_reset,
    input  logic         frl_rx_valid,
    input  logic [143:0] frl_rx_data,
    input  logic         lb_open,
    input  logic         lb_room,
    output logic         lb_wr_valid,
    output logic         lb_wr_withdraw,
    output logic [255:0] lb_wr_data,
    output logic [3:0]   lane_locked,
    output logic         lanes_aligned,
    output logic [31:0]  drop_count
);

    logic [143:0] current_word;
    logic [143:0] previous_word;
    logic         input_valid;
    logic         current_loaded;
    logic         previous_loaded;
    logic         word_valid;

    logic [3:0]   lane_aligned;
    logic [3:0]   lane_start;
    logic [143:0] lane_word;
    logic         lane_valid;

    logic         deskew_valid;
    logic         deskew_start;
    logic [143:0] deskew_word;

    // input words; an absent word leaves the window as it is
    always_ff @(posedge clk) begin
        if (frl_rx_valid) begin
            current_word <= frl_rx_data;
            previous_word <= current_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            current_loaded <= 1'b0;
            previous_loaded <= 1'b0;
            lane_valid <= 1'b0;
        end else begin
            input_valid <= frl_rx_valid;
            if (frl_rx_valid) begin
                current_loaded <= 1'b1;
                previous_loaded <= current_loaded;
            end
            lane_valid <= word_valid;
        end
    end

    assign word_valid = input_valid && previous_loaded;

    // character and block alignment per lane
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        frl_rx_align u_align (
            .clk         (clk),
            .rst_n       (rst_n),
            .word_valid  (word_valid),
            .window      ({current_word[36*lane+:36], previous_word[36*lane+:36]}),
            .locked      (lane_locked[lane]),
            .aligned     (lane_aligned[lane]),
            .block_start (lane_start[lane]),
            .word        (lane_word[36*lane+:36])
        );
    end

    frl_rx_deskew u_deskew (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .strobe       (lane_valid),
        .lane_aligned (lane_aligned),
        .lane_start   (lane_start),
        .lane_word    (lane_word),
        .locked       (lanes_aligned),
        .out_valid    (deskew_valid),
        .out_start    (deskew_start),
        .out_word     (deskew_word)
    );

    frl_rx_pack u_pack (
        .clk                 (clk),
        .rst_n               (rst_n),
        .frl_sees_core_reset (frl_sees_core_reset),
        .lanes_aligned       (lanes_aligned),
        .in_valid            (deskew_valid),
        .in_start            (deskew_start),
        .in_word             (deskew_word),
        .lb_open             (lb_open),
        .lb_room             (lb_room),
        .lb_wr_valid         (lb_wr_valid),
        .lb_wr_withdraw      (lb_wr_withdraw),
        .lb_wr_data          (lb_wr_data),
        .drop_count          (drop_count)
    );

endmodule
