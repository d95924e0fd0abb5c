module chunk_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cf_wr_valid,
  input  logic [63:0]  cf_wr_data,
  output logic         cf_wr_ready,
  input  logic         cf_rd_slot,
  output logic         cf_rd_valid,
  output logic [127:0] cf_rd_data,
  output logic [10:0]  cf_words,
  output logic [12:0]  words_written,
  output logic [12:0]  words_read
);

  localparam int STAGE_DEPTH = 4;

  // write staging
  // a write can wait behind a read, and staged words are stored two at a time
  // when both banks are free, which keeps one write a cycle beside one slot
  // read a cycle
  logic [63:0] stage [STAGE_DEPTH];
  logic [1:0]  stage_write;
  logic [1:0]  stage_read;
  logic [2:0]  stage_count;
  logic        accept;
  logic [63:0] head;
  logic [63:0] second;

  assign cf_wr_ready = stage_count != 3'(STAGE_DEPTH);
  assign accept = cf_wr_valid && cf_wr_ready;
  assign head = stage[stage_read];
  assign second = stage[stage_read + 2'd1];

  for (genvar i = 0; i < STAGE_DEPTH; i++) begin : g_stage
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (accept && (stage_write == 2'(i))),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= cf_wr_data;
    end

    assign stage[i] = entry;
  end

  // word w lies in bank w mod 4 at row w div 4
  logic [9:0] store_address;
  logic [9:0] store_address_next;
  logic [1:0] head_bank;
  logic [1:0] second_bank;
  logic [7:0] head_row;
  logic [7:0] second_row;
  logic       read_pair;
  logic [7:0] read_row;

  assign store_address_next = store_address + 10'd1;
  assign head_bank = store_address[1:0];
  assign second_bank = store_address_next[1:0];
  assign head_row = store_address[9:2];
  assign second_row = store_address_next[9:2];
  assign read_pair = words_read[1];
  assign read_row = words_read[9:2];

  // the read wins a bank that both want, and words are stored in order
  logic head_busy;
  logic second_busy;
  logic store_head;
  logic store_second;

  assign head_busy = cf_rd_slot && (head_bank[1] == read_pair);
  assign second_busy = cf_rd_slot && (second_bank[1] == read_pair);
  assign store_head = (stage_count != 3'd0) && !head_busy && !cf_words[10];
  assign store_second = store_head && (stage_count > 3'd1) && !second_busy && (cf_words < 11'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 2'd0;
      stage_read <= 2'd0;
      stage_count <= 3'd0;
    end else begin
      if (accept) begin
        stage_write <= stage_write + 2'd1;
      end
      stage_read <= stage_read + {1'b0, store_head} + {1'b0, store_second};
      stage_count <= stage_count + {2'd0, accept} - {2'd0, store_head} - {2'd0, store_second};
    end
  end

  // counts
  // sums from the registers, picked by this cycle's accesses
  logic [12:0] written_plus_one;
  logic [12:0] read_plus_two;
  logic [9:0]  address_plus_two;
  logic [10:0] words_plus_two;
  logic [10:0] words_plus_one;
  logic [10:0] words_less_one;
  logic [10:0] words_less_two;

  assign written_plus_one = words_written + 13'd1;
  assign read_plus_two = words_read + 13'd2;
  assign address_plus_two = store_address + 10'd2;
  assign words_plus_two = cf_words + 11'd2;
  assign words_plus_one = cf_words + 11'd1;
  assign words_less_one = cf_words - 11'd1;
  assign words_less_two = cf_words - 11'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= 13'd0;
      words_read <= 13'd0;
      store_address <= 10'd0;
      cf_words <= 11'd0;
    end else begin
      if (accept) begin
        words_written <= written_plus_one;
      end
      if (cf_rd_slot) begin
        words_read <= read_plus_two;
      end
      if (store_second) begin
        store_address <= address_plus_two;
      end else if (store_head) begin
        store_address <= store_address_next;
      end
      case ({store_second, store_head, cf_rd_slot})
        3'b001: cf_words <= words_less_two;
        3'b011: cf_words <= words_less_one;
        3'b010: cf_words <= words_plus_one;
        3'b110: cf_words <= words_plus_two;
        default: ;
      endcase
    end
  end

  // bank commands, registered at the macro inputs
  // two words stored together go to neighbouring banks, which lets banks 0
  // and 2 share one data register and banks 1 and 3 the other
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;
  logic [63:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (cf_rd_slot && (read_pair == b[1])) || (store_head && (head_bank == 2'(b)))
                      || (store_second && (second_bank == 2'(b)));
        bank_we[b] <= (store_head && (head_bank == 2'(b))) || (store_second && (second_bank == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (cf_rd_slot && (read_pair == b[1])) begin
        bank_addr[b] <= read_row;
      end else if (head_bank == 2'(b)) begin
        bank_addr[b] <= head_row;
      end else begin
        bank_addr[b] <= second_row;
      end
    end
  end

  // the data registers load with every store and hold otherwise, which the
  // banks never see because they write only under bank_we
  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk_in      (clk),
    .enable      (store_head),
    .test_enable (test_enable),
    .clk_out     (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    even_wdata <= head_bank[0] ? second : head;
    odd_wdata <= head_bank[0] ? head : second;
  end

  chunk_ram u_bank0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (even_wdata),
    .rdata       (bank_rdata[0])
  );

  chunk_ram u_bank1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (odd_wdata),
    .rdata       (bank_rdata[1])
  );

  chunk_ram u_bank2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       (even_wdata),
    .rdata       (bank_rdata[2])
  );

  chunk_ram u_bank3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       (odd_wdata),
    .rdata       (bank_rdata[3])
  );

  // read data registered after the macros, three cycles after cf_rd_slot
  logic read_issued;
  logic read_issued_pair;
  logic read_done;
  logic read_done_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      cf_rd_valid <= 1'b0;
    end else begin
      read_issued <= cf_rd_slot;
      read_done <= read_issued;
      cf_rd_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_pair <= read_pair;
    read_done_pair <= read_issued_pair;
  end

  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk_in      (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .clk_out     (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    cf_rd_data <= read_done_pair ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
  end

  // the assertion waits until rst_n has been low at an edge, because rst_n itself
  // starts at a random value. Synthesis drops the flag, which no logic reads.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(cf_rd_slot && cf_words < 11'd2));
    end
  end

endmodule
