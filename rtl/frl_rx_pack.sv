module frl_rx_pack (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         frl_sees_core_reset,
    input  logic         lanes_aligned,
    input  logic         in_valid,
    input  logic         in_start,
    input  logic [143:0] in_word,
    input  logic         lb_open,
    input  logic         lb_room,
    output logic         lb_wr_valid,
    output logic         lb_wr_withdraw,
    output logic [255:0] lb_wr_data,
    output logic [31:0]  drop_count
);

    localparam logic [7:0] MARKER_PACKET_START = 8'h3C;
    localparam logic [7:0] MARKER_CONTINUATION = 8'h1C;

    logic         open;
    logic [5:0]   word_index;
    logic         index_known;
    logic         writing;
    logic         withdrawing;
    logic [4:0]   entry;
    logic         gap_pending;
    logic [127:0] first_half;

    logic [5:0]   index_now;
    logic         index_valid;
    logic         odd_word;
    logic         decide;
    logic         write_block;
    logic [127:0] word_bytes;
    logic [7:0]   status [4];

    assign open = lb_open && !frl_sees_core_reset;

    // payload bytes of each lane word, first in time lowest
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            word_bytes[32*lane+0+:8]  = in_word[36*lane+2+:8];
            word_bytes[32*lane+8+:8]  = in_word[36*lane+10+:8];
            word_bytes[32*lane+16+:8] = in_word[36*lane+20+:8];
            word_bytes[32*lane+24+:8] = in_word[36*lane+28+:8];
        end
    end

    assign index_now = in_start ? 6'd0 : word_index + 6'd1;
    assign index_valid = in_valid && (in_start || index_known);
    assign odd_word = index_now[0];
    assign decide = index_valid && (index_now == 6'd1);
    assign write_block = open && lb_room && !withdrawing && !writing && !lb_wr_valid;

    // status byte replaces the marker
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            status[lane] = 8'h00;
            status[lane][0] = (first_half[32*lane+:8] == MARKER_PACKET_START);
            status[lane][1] = gap_pending;
            status[lane][2] = (first_half[32*lane+:8] != MARKER_PACKET_START)
                           && (first_half[32*lane+:8] != MARKER_CONTINUATION);
        end
    end

    // word position in the block
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            index_known <= 1'b0;
            word_index <= 6'd0;
        end else if (!lanes_aligned) begin
            index_known <= 1'b0;
        end else if (index_valid) begin
            index_known <= 1'b1;
            word_index <= index_now;
        end
    end

    always_ff @(posedge clk) begin
        if (index_valid && !odd_word) begin
            first_half <= word_bytes;
        end
    end

    // block write or drop
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            writing <= 1'b0;
            withdrawing <= 1'b0;
            entry <= 5'd0;
            gap_pending <= 1'b1;
            drop_count <= 32'd0;
            lb_wr_valid <= 1'b0;
            lb_wr_withdraw <= 1'b0;
        end else begin
            lb_wr_valid <= 1'b0;
            lb_wr_withdraw <= 1'b0;

            if (!open || !lanes_aligned) begin
                gap_pending <= 1'b1;
            end

            if (withdrawing) begin
                if (!open || entry == 5'd0) begin
                    withdrawing <= 1'b0;
                end else begin
                    lb_wr_withdraw <= 1'b1;
                    entry <= entry - 5'd1;
                end
            end else if (writing) begin
                if (!open) begin
                    writing <= 1'b0;
                end else if (!lanes_aligned) begin
                    // the entries of a broken block are taken back one per
                    // cycle, so the gray-coded write count changes one bit at
                    // a time and never shows the block as complete
                    writing <= 1'b0;
                    withdrawing <= 1'b1;
                    drop_count <= drop_count + 32'd1;
                end else if (index_valid && odd_word) begin
                    lb_wr_valid <= 1'b1;
                    entry <= entry + 5'd1;
                    if (entry == 5'd31) begin
                        writing <= 1'b0;
                    end
                end
            end

            if (decide) begin
                if (write_block) begin
                    writing <= 1'b1;
                    entry <= 5'd1;
                    lb_wr_valid <= 1'b1;
                    gap_pending <= 1'b0;
                end else begin
                    drop_count <= drop_count + 32'd1;
                    gap_pending <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            lb_wr_data[64*lane+:32] <= first_half[32*lane+:32];
            lb_wr_data[64*lane+32+:32] <= word_bytes[32*lane+:32];
            if (decide) begin
                lb_wr_data[64*lane+:8] <= status[lane];
            end
        end
    end

endmodule
