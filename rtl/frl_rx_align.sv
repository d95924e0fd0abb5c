module frl_rx_align (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        word_valid,
    input  logic [71:0] window,
    output logic        locked,
    output logic        aligned,
    output logic        block_start,
    output logic [35:0] word
);

    typedef enum logic [1:0] {
        HUNT,
        SEEK,
        ALIGNED
    } state_t;

    state_t      state;
    logic [5:0]  offset;
    logic [4:0]  run_count;
    logic [5:0]  word_count;

    logic [35:0] shifted;
    logic [1:0]  header_0;
    logic [1:0]  header_1;
    logic        valid_0;
    logic        valid_1;
    logic        control_0;
    logic        control_1;
    logic        headers_valid;
    logic        expect_control;

    // character pair at the trial offset
    // the offset runs from 1 to 36, not 0 to 35, so that a word always ends
    // in the newest input word. At 0 a complete word would stay in the window
    // until one more input word arrived.
    assign shifted = window[{1'b0, offset}+:36];
    assign header_0 = shifted[1:0];
    assign header_1 = shifted[19:18];
    assign valid_0 = (header_0 == 2'd1) || (header_0 == 2'd2);
    assign valid_1 = (header_1 == 2'd1) || (header_1 == 2'd2);
    assign control_0 = (header_0 == 2'd1);
    assign control_1 = (header_1 == 2'd1);
    assign headers_valid = valid_0 && valid_1;
    assign expect_control = (word_count == 6'd0);

    // state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= HUNT;
            offset <= 6'd36;
            run_count <= 5'd0;
            word_count <= 6'd0;
        end else if (word_valid) begin
            case (state)
                HUNT: begin
                    if (!headers_valid) begin
                        offset <= (offset == 6'd36) ? 6'd1 : offset + 6'd1;
                        run_count <= 5'd0;
                    end else if (run_count == 5'd31) begin
                        state <= SEEK;
                        word_count <= 6'd0;
                    end else begin
                        run_count <= run_count + 5'd1;
                    end
                end

                SEEK: begin
                    if (!headers_valid || (control_0 && control_1)) begin
                        state <= HUNT;
                        run_count <= 5'd0;
                    end else if (control_0) begin
                        state <= ALIGNED;
                        word_count <= 6'd1;
                    end else if (control_1) begin
                        // control character in the second half: move the
                        // window by one character, so the next word is the
                        // block start (offset down) or its second word (up)
                        state <= ALIGNED;
                        if (offset <= 6'd18) begin
                            offset <= offset + 6'd18;
                            word_count <= 6'd1;
                        end else begin
                            offset <= offset - 6'd18;
                            word_count <= 6'd0;
                        end
                    end else if (word_count == 6'd63) begin
                        state <= HUNT;
                        run_count <= 5'd0;
                    end else begin
                        word_count <= word_count + 6'd1;
                    end
                end

                default: begin
                    if (!headers_valid || control_1 || (control_0 != expect_control)) begin
                        state <= HUNT;
                        run_count <= 5'd0;
                    end else begin
                        word_count <= word_count + 6'd1;
                    end
                end
            endcase
        end
    end

    // output word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            block_start <= 1'b0;
        end else if (word_valid) begin
            aligned <= 1'b0;
            block_start <= 1'b0;
            if (state == SEEK && headers_valid && control_0 && !control_1) begin
                aligned <= 1'b1;
                block_start <= 1'b1;
            end
            if (state == ALIGNED && headers_valid && !control_1 && (control_0 == expect_control)) begin
                aligned <= 1'b1;
                block_start <= expect_control;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            word <= shifted;
        end
    end

    // lock status for the register port, from a register of its own so that
    // its synchronizer never sees a decode glitch between the state bits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked <= 1'b0;
        end else begin
            locked <= (state != HUNT);
        end
    end

endmodule
