module mtp_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_enable,
  input  logic [5:0]   alloc_first,
  input  logic [5:0]   alloc_count,
  input  logic [5:0]   stuff_count,
  input  logic [10:0]  cf_words,
  output logic         cf_rd_slot,
  input  logic         cf_rd_valid,
  input  logic [127:0] cf_rd_data,
  output logic         ib_wr_valid,
  output logic [255:0] ib_wr_data,
  output logic         ib_wr_tag,
  input  logic         ib_wr_ready,
  output logic         nonchunk_slot,
  output logic [31:0]  underflow_count
);

  localparam logic [1:0] SLOT_FILL = 2'd0;
  localparam logic [1:0] SLOT_HEADER = 2'd1;
  localparam logic [1:0] SLOT_CHUNK = 2'd2;
  localparam logic [1:0] SLOT_STUFF = 2'd3;

  localparam int PLAN_DEPTH = 8;
  localparam int READ_CREDITS = 5;

  logic clear;

  assign clear = !rst_n || flush;

  // allocation clipped to slots 1 to 63
  logic [5:0] first_delayed;
  logic [5:0] count_delayed;
  logic [5:0] first_a;
  logic [6:0] end_a;
  logic [5:0] first_b;
  logic [6:0] end_b;
  logic [5:0] allocated_b;
  logic [6:0] alloc_end_raw;

  assign alloc_end_raw = {1'b0, first_delayed} + {1'b0, count_delayed};

  // the allocation is delayed one cycle to meet stuff_count at stage c with
  // the age of the TARGET and COUNT behind it, so C and S' of every MTP come
  // from one APPLY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delayed <= 6'd1;
      count_delayed <= 6'd0;
      first_a <= 6'd1;
      end_a <= 7'd1;
      first_b <= 6'd1;
      end_b <= 7'd1;
      allocated_b <= 6'd0;
    end else begin
      first_delayed <= alloc_first;
      count_delayed <= alloc_count;
      first_a <= (first_delayed == 6'd0) ? 6'd1 : first_delayed;
      end_a <= (alloc_end_raw > 7'd64) ? 7'd64 : alloc_end_raw;
      first_b <= first_a;
      end_b <= end_a;
      allocated_b <= (end_a > {1'b0, first_a}) ? 6'(end_a - {1'b0, first_a}) : 6'd0;
    end
  end

  // chunk slots wanted after stuffing
  logic [5:0] first_c;
  logic [6:0] end_c;
  logic [5:0] allocated_c;
  logic [5:0] wanted_c;
  logic [5:0] first_d;
  logic [6:0] end_d;
  logic [5:0] allocated_d;
  logic [5:0] wanted_d;
  logic [6:0] wanted_end_d;
  logic [5:0] wanted_spare_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_c <= 6'd1;
      end_c <= 7'd1;
      allocated_c <= 6'd0;
      wanted_c <= 6'd0;
      first_d <= 6'd1;
      end_d <= 7'd1;
      allocated_d <= 6'd0;
      wanted_d <= 6'd0;
      wanted_end_d <= 7'd1;
      wanted_spare_d <= 6'd0;
    end else begin
      first_c <= first_b;
      end_c <= end_b;
      allocated_c <= allocated_b;
      wanted_c <= (allocated_b > stuff_count) ? allocated_b - stuff_count : 6'd0;
      first_d <= first_c;
      end_d <= end_c;
      allocated_d <= allocated_c;
      wanted_d <= wanted_c;
      wanted_end_d <= {1'b0, first_c} + {1'b0, wanted_c};
      wanted_spare_d <= allocated_c - wanted_c;
    end
  end

  // MTP start: C = min(wanted, W div 2)
  logic       short;
  logic [5:0] chunk_slots;
  logic [6:0] chunk_end;
  logic [5:0] stuffing_slots;

  assign short = (cf_words[10:7] == 4'd0) && (cf_words[6:1] < wanted_d);
  assign chunk_slots = short ? cf_words[6:1] : wanted_d;
  assign chunk_end = short ? ({1'b0, first_d} + {1'b0, cf_words[6:1]}) : wanted_end_d;
  assign stuffing_slots = short ? (allocated_d - cf_words[6:1]) : wanted_spare_d;

  // planner: slot types in order, and the FIFO reads for chunk slots
  logic [5:0] plan_slot;
  logic [7:0] sequence_number;
  logic [5:0] mtp_first;
  logic [6:0] mtp_chunk_end;
  logic [6:0] mtp_end;
  logic [7:0] header_sequence;
  logic [5:0] header_chunks;
  logic [5:0] header_stuffing;
  logic [1:0] plan_type;
  logic       plan_room;
  logic       credit;
  logic       advance;
  logic       underflow;
  logic [2:0] outstanding;
  logic [3:0] plan_count;

  // the type of the next slot is formed a cycle ahead, and slot 1 takes its
  // type from the allocation decided at slot 0
  logic [6:0] slot_after;
  logic [1:0] type_after;
  logic [1:0] type_of_slot_one;
  logic       slot_one_chunk;

  assign slot_after = {1'b0, plan_slot} + 7'd1;

  always_comb begin
    if (slot_after == 7'd64) begin
      type_after = SLOT_HEADER;
    end else if ((slot_after < mtp_chunk_end) && (slot_after >= {1'b0, mtp_first})) begin
      type_after = SLOT_CHUNK;
    end else if ((slot_after >= mtp_chunk_end) && (slot_after < mtp_end)) begin
      type_after = SLOT_STUFF;
    end else begin
      type_after = SLOT_FILL;
    end
  end

  assign slot_one_chunk = (wanted_d != 6'd0) && (cf_words[10:1] != 10'd0);

  always_comb begin
    if (first_d != 6'd1) begin
      type_of_slot_one = SLOT_FILL;
    end else if (slot_one_chunk) begin
      type_of_slot_one = SLOT_CHUNK;
    end else if (end_d > 7'd1) begin
      type_of_slot_one = SLOT_STUFF;
    end else begin
      type_of_slot_one = SLOT_FILL;
    end
  end

  assign plan_room = plan_count != 4'(PLAN_DEPTH);
  assign credit = outstanding != 3'(READ_CREDITS);

  // an MTP start waits for a cycle without a read, because cf_words shows a
  // read one cycle late
  always_comb begin
    advance = 1'b0;
    if (!flush && plan_room) begin
      if (plan_type == SLOT_HEADER) begin
        advance = !cf_rd_slot;
      end else if (plan_type == SLOT_CHUNK) begin
        advance = credit;
      end else begin
        advance = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      plan_slot <= 6'd0;
      plan_type <= SLOT_HEADER;
      sequence_number <= 8'd0;
      mtp_first <= 6'd1;
      mtp_chunk_end <= 7'd1;
      mtp_end <= 7'd1;
      cf_rd_slot <= 1'b0;
      underflow <= 1'b0;
    end else begin
      cf_rd_slot <= advance && (plan_type == SLOT_CHUNK);
      underflow <= advance && (plan_type == SLOT_HEADER) && short;
      if (advance) begin
        plan_slot <= plan_slot + 6'd1;
        plan_type <= (plan_type == SLOT_HEADER) ? type_of_slot_one : type_after;
      end
      if (advance && (plan_type == SLOT_HEADER)) begin
        sequence_number <= sequence_number + 8'd1;
        mtp_first <= first_d;
        mtp_chunk_end <= chunk_end;
        mtp_end <= end_d;
      end
    end
  end

  // header fields
  logic header_clk;

  clock_gate u_header_gate (
    .clk_in      (clk),
    .enable      (advance && (plan_type == SLOT_HEADER)),
    .test_enable (test_enable),
    .clk_out     (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_sequence <= sequence_number;
    header_chunks <= chunk_slots;
    header_stuffing <= stuffing_slots;
  end

  // the incremented count is formed over two cycles beside the count, which
  // is enough because underflows are at least one MTP apart
  logic [16:0] underflow_low_next;
  logic [15:0] underflow_high;
  logic [31:0] underflow_count_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow_count <= 32'd0;
      underflow_low_next <= 17'd1;
      underflow_high <= 16'd0;
      underflow_count_next <= 32'd1;
    end else begin
      underflow_low_next <= {1'b0, underflow_count[15:0]} + 17'd1;
      underflow_high <= underflow_count[31:16];
      underflow_count_next <= {underflow_high + {15'd0, underflow_low_next[16]}, underflow_low_next[15:0]};
      if (underflow) begin
        underflow_count <= underflow_count_next;
      end
    end
  end

  // slot types for the assembler, one-hot in a shift queue with the next slot
  // in entry 0, to decode from flops
  logic [3:0] plan_queue [PLAN_DEPTH];
  logic [3:0] plan_onehot;
  logic [3:0] plan_position;
  logic [3:0] slot_onehot;
  logic       slot_header;
  logic       slot_chunk;
  logic       slot_stuff;
  logic       consume;
  logic       consume_chunk;

  assign plan_onehot = 4'b0001 << plan_type;
  assign plan_position = consume ? plan_count - 4'd1 : plan_count;
  assign slot_onehot = plan_queue[0];
  assign slot_header = slot_onehot[SLOT_HEADER];
  assign slot_chunk = slot_onehot[SLOT_CHUNK];
  assign slot_stuff = slot_onehot[SLOT_STUFF];
  assign consume_chunk = consume && slot_chunk;

  logic plan_queue_clk;

  clock_gate u_plan_queue_gate (
    .clk_in      (clk),
    .enable      (advance || consume),
    .test_enable (test_enable),
    .clk_out     (plan_queue_clk)
  );

  always_ff @(posedge plan_queue_clk) begin
    for (int i = 0; i < PLAN_DEPTH; i++) begin
      if (advance && (plan_position == 4'(i))) begin
        plan_queue[i] <= plan_onehot;
      end else if (consume && (i < PLAN_DEPTH - 1)) begin
        plan_queue[i] <= plan_queue[(i + 1) % PLAN_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      plan_count <= 4'd0;
      outstanding <= 3'd0;
    end else begin
      plan_count <= plan_count + {3'd0, advance} - {3'd0, consume};
      outstanding <= outstanding + {2'd0, advance && (plan_type == SLOT_CHUNK)} - {2'd0, consume_chunk};
    end
  end

  // reads still in the FIFO at a flush return after it and are dropped
  logic [2:0] read_keep;
  logic       returned;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_keep <= 3'd0;
    end else begin
      read_keep <= {read_keep[1:0], cf_rd_slot};
    end
  end

  assign returned = cf_rd_valid && read_keep[2];

  // chunk data returned ahead of its slot
  logic [127:0] prefetch [READ_CREDITS];
  logic [2:0]   prefetch_write;
  logic [2:0]   prefetch_read;
  logic [2:0]   prefetch_count;
  logic         prefetch_empty;
  logic         prefetch_push;
  logic         prefetch_pop;
  logic [127:0] chunk_data;

  // returned data is always written, which keeps the assembler off the write
  // strobe, and a slot taken straight from the FIFO is popped as it lands
  assign prefetch_empty = prefetch_count == 3'd0;
  assign prefetch_push = returned;
  assign prefetch_pop = consume_chunk;
  assign chunk_data = prefetch_empty ? cf_rd_data : prefetch[prefetch_read];

  for (genvar i = 0; i < READ_CREDITS; i++) begin : g_prefetch
    logic         entry_clk;
    logic [127:0] entry;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (prefetch_push && (prefetch_write == 3'(i))),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= cf_rd_data;
    end

    assign prefetch[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_write <= 3'd0;
      prefetch_read <= 3'd0;
      prefetch_count <= 3'd0;
    end else begin
      if (prefetch_push) begin
        prefetch_write <= (prefetch_write == 3'(READ_CREDITS - 1)) ? 3'd0 : prefetch_write + 3'd1;
      end
      if (prefetch_pop) begin
        prefetch_read <= (prefetch_read == 3'(READ_CREDITS - 1)) ? 3'd0 : prefetch_read + 3'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, prefetch_pop};
    end
  end

  // assembler: one slot a cycle, two slots to an entry
  logic         odd;
  logic         step_full;
  logic         even_chunk;
  logic         step_mixed;
  logic         slot_ready;
  logic [127:0] slot_data;
  logic [31:0]  header_word;

  assign header_word = {2'b00, header_stuffing, 2'b00, header_chunks, header_sequence, 8'h4D};

  always_comb begin
    if (slot_header) begin
      slot_data = {4{header_word}};
    end else if (slot_chunk) begin
      slot_data = chunk_data;
    end else if (slot_stuff) begin
      slot_data = {16{8'hF0}};
    end else begin
      slot_data = 128'd0;
    end
  end

  assign slot_ready = !slot_chunk || !prefetch_empty || returned;
  assign consume = !flush && (plan_count != 4'd0) && slot_ready && (odd || !step_full || ib_wr_ready);

  // entry halves, the even slot in the low dword of each lane
  logic         even_entry_clk;
  logic         odd_entry_clk;
  logic [127:0] even_entry;
  logic [127:0] odd_entry;

  clock_gate u_even_entry_gate (
    .clk_in      (clk),
    .enable      (consume && !odd),
    .test_enable (test_enable),
    .clk_out     (even_entry_clk)
  );

  clock_gate u_odd_entry_gate (
    .clk_in      (clk),
    .enable      (consume && odd),
    .test_enable (test_enable),
    .clk_out     (odd_entry_clk)
  );

  always_ff @(posedge even_entry_clk) begin
    even_entry <= slot_data;
  end

  always_ff @(posedge odd_entry_clk) begin
    odd_entry <= slot_data;
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      ib_wr_data[64*n +: 32] = even_entry[32*n +: 32];
      ib_wr_data[64*n+32 +: 32] = odd_entry[32*n +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      even_chunk <= 1'b0;
      ib_wr_tag <= 1'b0;
      step_mixed <= 1'b0;
    end else if (consume && !odd) begin
      even_chunk <= slot_chunk;
    end else if (consume && odd) begin
      ib_wr_tag <= even_chunk || slot_chunk;
      step_mixed <= even_chunk != slot_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      odd <= 1'b0;
      step_full <= 1'b0;
      nonchunk_slot <= 1'b0;
    end else begin
      if (consume) begin
        odd <= !odd;
      end
      if (consume && odd) begin
        step_full <= 1'b1;
      end else if (ib_wr_ready) begin
        step_full <= 1'b0;
      end
      nonchunk_slot <= step_full && ib_wr_ready && step_mixed;
    end
  end

  assign ib_wr_valid = step_full;

  // the assertions wait until rst_n has been low at an edge, because rst_n itself
  // starts at a random value. Synthesis drops the flag, which no logic reads.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(prefetch_push && !prefetch_pop && prefetch_count == 3'(READ_CREDITS)));
      assert (!(read_keep[2] && !cf_rd_valid));
    end
  end

endmodule
