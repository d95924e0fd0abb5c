module chunk_fifo (
  input  logic         clk,
  input  logic         rst_n,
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

  // word w lies in bank w mod 4 at row w div 4
  logic [1:0] write_bank;
  logic [7:0] write_row;
  logic       read_pair;
  logic [7:0] read_row;

  assign write_bank = words_written[1:0];
  assign write_row = words_written[9:2];
  assign read_pair = words_read[1];
  assign read_row = words_read[9:2];

  // the read wins a bank that both want
  logic conflict;
  logic full;
  logic write;

  assign conflict = cf_rd_slot && (write_bank[1] == read_pair);
  assign full = cf_words[10];
  assign cf_wr_ready = !full && !conflict;
  assign write = cf_wr_valid && cf_wr_ready;

  // sums from the registers, picked by this cycle's accesses
  logic [12:0] written_plus_one;
  logic [12:0] read_plus_two;
  logic [10:0] words_plus_one;
  logic [10:0] words_less_one;
  logic [10:0] words_less_two;

  assign written_plus_one = words_written + 13'd1;
  assign read_plus_two = words_read + 13'd2;
  assign words_plus_one = cf_words + 11'd1;
  assign words_less_one = cf_words - 11'd1;
  assign words_less_two = cf_words - 11'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= 13'd0;
      words_read <= 13'd0;
      cf_words <= 11'd0;
    end else begin
      if (write) begin
        words_written <= written_plus_one;
      end
      if (cf_rd_slot) begin
        words_read <= read_plus_two;
      end
      if (write && cf_rd_slot) begin
        cf_words <= words_less_one;
      end else if (write) begin
        cf_words <= words_plus_one;
      end else if (cf_rd_slot) begin
        cf_words <= words_less_two;
      end
    end
  end

  // bank commands, registered at the macro inputs
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_wdata;
  logic [63:0] bank_rdata [4];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (cf_rd_slot && (read_pair == b[1])) || (write && (write_bank == 2'(b)));
        bank_we[b] <= write && (write_bank == 2'(b)) && !(cf_rd_slot && (read_pair == b[1]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= (cf_rd_slot && (read_pair == b[1])) ? read_row : write_row;
    end
  end

  // loaded every cycle to keep the write strobe off 64 enables
  always_ff @(posedge clk) begin
    bank_wdata <= cf_wr_data;
  end

  chunk_ram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  chunk_ram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  chunk_ram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  chunk_ram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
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

  always_ff @(posedge clk) begin
    if (read_done) begin
      cf_rd_data <= read_done_pair ? {bank_rdata[3], bank_rdata[2]} : {bank_rdata[1], bank_rdata[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cf_rd_slot && cf_words < 11'd2));
    end
  end

endmodule
