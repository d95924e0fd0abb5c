module lane_buffer_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        flushing,
    input  logic [10:0] write_gray_sync,
    output logic [10:0] read_gray,
    output logic [10:0] arrivals,
    output logic [3:0]  ram_read,
    output logic [6:0]  ram_address,
    input  logic [255:0] ram_data,
    output logic        lb_valid,
    output logic [63:0] lb_data,
    output logic [1:0]  lb_lane,
    output logic        lb_first,
    output logic        lb_last,
    input  logic        lb_ready
);

    localparam int FIFO_DEPTH = 4;

    logic        clear;
    logic [5:0]  block;
    logic [5:0]  block_plus_one;
    logic        block_moved;
    logic        ready_current;
    logic        ready_next;
    logic        available;
    logic        active;
    logic [1:0]  lane;
    logic [4:0]  entry;
    logic [10:0] read_count;
    logic        issue;
    logic        block_end;
    logic        credit;

    logic        flight_valid;
    logic [1:0]  flight_lane;
    logic        flight_first;
    logic        flight_last;

    logic [FIFO_DEPTH-1:0][67:0] fifo;
    logic [1:0]  fifo_write_pointer;
    logic [1:0]  fifo_read_pointer;
    logic [2:0]  fifo_count;
    logic        fifo_push;
    logic        fifo_pop;
    logic [3:0]  fifo_clk;

    function automatic logic [10:0] gray_to_binary(input logic [10:0] gray);
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
            gray_to_binary[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    assign clear = !rst_n || flushing;

    // write count from the other side
    always_ff @(posedge clk) begin
        if (clear) begin
            arrivals <= 11'd0;
        end else begin
            arrivals <= gray_to_binary(write_gray_sync);
        end
    end

    // complete blocks: the write count is at least one block (current) or
    // two blocks (next) ahead of the block being read
    always_ff @(posedge clk) begin
        if (clear) begin
            ready_current <= 1'b0;
            ready_next <= 1'b0;
        end else begin
            ready_current <= (arrivals[10:5] != block);
            ready_next <= (arrivals[10:5] != block) && (arrivals[10:5] != block_plus_one);
        end
    end

    // the flags lag the block index by a cycle
    assign available = block_moved ? ready_next : ready_current;
    assign credit = ({1'b0, fifo_count} + {3'd0, flight_valid}) < 4'(FIFO_DEPTH);
    assign issue = (active || available) && credit;
    assign block_end = (lane == 2'd3) && (entry == 5'd31);

    // read sequencer: lanes 0 to 3 of a block index, then the next one
    always_ff @(posedge clk) begin
        if (clear) begin
            active <= 1'b0;
            lane <= 2'd0;
            entry <= 5'd0;
            block <= 6'd0;
            block_plus_one <= 6'd1;
            block_moved <= 1'b0;
            read_count <= 11'd0;
            read_gray <= 11'd0;
        end else begin
            block_moved <= 1'b0;
            if (issue) begin
                active <= !block_end;
                entry <= entry + 5'd1;
                if (entry == 5'd31) begin
                    lane <= lane + 2'd1;
                end
                if (lane == 2'd3) begin
                    read_count <= read_count + 11'd1;
                end
                if (block_end) begin
                    block <= block_plus_one;
                    block_plus_one <= block_plus_one + 6'd1;
                    block_moved <= 1'b1;
                end
            end
            read_gray <= read_count ^ (read_count >> 1);
        end
    end

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            ram_read[index] = issue && (lane == 2'(index));
        end
    end

    assign ram_address = {block[1:0], entry};

    // read in flight
    always_ff @(posedge clk) begin
        if (clear) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            flight_lane <= lane;
            flight_first <= (entry == 5'd0);
            flight_last <= (entry == 5'd31);
        end
    end

    // prefetch queue, takes the SRAM output; its head goes to the decoder, so
    // lb_ready moves only the read pointer
    assign fifo_push = flight_valid;
    assign fifo_pop = lb_valid && lb_ready;

    for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_fifo
        logic [67:0] stored;

        clock_gate u_gate (
            .clk_in      (clk),
            .enable      (fifo_push && fifo_write_pointer == 2'(index)),
            .test_enable (test_enable),
            .clk_out     (fifo_clk[index])
        );

        always_ff @(posedge fifo_clk[index]) begin
            stored <= {flight_last, flight_first, flight_lane, ram_data[64*flight_lane+:64]};
        end

        assign fifo[index] = stored;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    // withdrawn as soon as a flush starts
    assign lb_valid = (fifo_count != 3'd0) && !flushing;
    assign {lb_last, lb_first, lb_lane, lb_data} = fifo[fifo_read_pointer];

endmodule
