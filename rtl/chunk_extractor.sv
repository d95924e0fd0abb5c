module chunk_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_enable,
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  input  logic [1:0]  dec_lane,
  input  logic        dec_first,
  input  logic        dec_last,
  input  logic        dec_uncorrectable,
  output logic        dec_ready,
  output logic        cf_wr_valid,
  output logic [63:0] cf_wr_data,
  input  logic        cf_wr_ready,
  output logic [3:0]  discard_inc
);

  localparam int QUEUE_DEPTH = 6;

  logic clear;
  logic accept;

  assign clear = !rst_n || flush;
  assign accept = dec_valid && dec_ready && !flush;

  // block status at entry 0 of a lane block
  logic lane_zero;
  logic packet_start;
  logic gap;
  logic bad_marker;
  logic gap_on_lane_zero;
  logic kill;
  logic candidate;

  assign lane_zero = dec_lane == 2'd0;
  assign packet_start = dec_data[0];
  assign gap = dec_data[1];
  assign bad_marker = dec_data[2];

  // a later lane leaves sync on GAP only when lane 0 of its block index had
  // none, because frl_rx repeats the GAP of a drop on every lane
  always_comb begin
    if (lane_zero) begin
      kill = gap || bad_marker || dec_uncorrectable;
    end else begin
      kill = (gap && !gap_on_lane_zero) || bad_marker || dec_uncorrectable;
    end
  end

  assign candidate = lane_zero && packet_start && !bad_marker && !dec_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_on_lane_zero <= 1'b0;
    end else if (accept && dec_first && lane_zero) begin
      gap_on_lane_zero <= gap;
    end
  end

  // dword alignment of the message bytes
  logic [1:0]  residue_count;
  logic [23:0] residue;
  logic [2:0]  side_bytes;
  logic [3:0]  message_count;
  logic [3:0]  total_count;
  logic [87:0] message;
  logic [87:0] placed;
  logic [87:0] stream;
  logic [23:0] residue_next;

  // the residue is cleared after lane 3 and counted as discarded, which keeps
  // a broken lane order from shifting the dwords of later block indices
  logic lane_three;

  assign lane_three = dec_lane == 2'd3;

  always_comb begin
    if (dec_first) begin
      message_count = 4'd7;
    end else if (dec_last) begin
      message_count = 4'd4;
    end else begin
      message_count = 4'd8;
    end
  end

  always_comb begin
    side_bytes = 3'd0;
    if (dec_first) begin
      side_bytes = 3'd1;
    end else if (dec_last && lane_three) begin
      side_bytes = 3'd4 + {1'b0, total_count[1:0]};
    end else if (dec_last) begin
      side_bytes = 3'd4;
    end
  end

  assign total_count = {2'b00, residue_count} + message_count;
  assign message = dec_first ? {32'd0, dec_data[63:8]} : {24'd0, dec_data};
  assign placed = message << {residue_count, 3'b000};

  always_comb begin
    stream = placed;
    for (int k = 0; k < 3; k++) begin
      if (residue_count > 2'(k)) begin
        stream[8*k +: 8] = residue[8*k +: 8];
      end
    end
  end

  assign residue_next = total_count[3] ? stream[87:64] : stream[55:32];

  always_ff @(posedge clk) begin
    if (clear) begin
      residue_count <= 2'd0;
    end else if (accept && dec_last && lane_three) begin
      residue_count <= 2'd0;
    end else if (accept) begin
      residue_count <= total_count[1:0];
    end
  end

  // stage 1 clock, also taken by the residue
  logic stage_1_clk;

  clock_gate u_stage_1_gate (
    .clk_in      (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_out     (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    residue <= residue_next;
  end

  // stage 1: aligned dwords
  logic        s1_valid;
  logic [31:0] s1_dword0;
  logic [31:0] s1_dword1;
  logic        s1_two;
  logic        s1_kill;
  logic        s1_candidate;
  logic [2:0]  s1_side;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge stage_1_clk) begin
    s1_dword0 <= stream[31:0];
    s1_dword1 <= stream[63:32];
    s1_two <= total_count[3];
    s1_kill <= dec_first && kill;
    s1_candidate <= dec_first && candidate;
    s1_side <= side_bytes;
  end

  // stage 2: header decode of both dwords
  logic       header0_valid;
  logic       header0_chunk;
  logic [9:0] header0_length;
  logic       header0_zero;
  logic       header1_valid;
  logic       header1_chunk;
  logic [9:0] header1_length;
  logic       header1_zero;

  chunk_extractor_header u_header0 (
    .dword           (s1_dword0),
    .valid           (header0_valid),
    .chunk           (header0_chunk),
    .length          (header0_length),
    .length_zero     (header0_zero)
  );

  chunk_extractor_header u_header1 (
    .dword           (s1_dword1),
    .valid           (header1_valid),
    .chunk           (header1_chunk),
    .length          (header1_length),
    .length_zero     (header1_zero)
  );

  logic        s2_valid;
  logic [31:0] s2_dword0;
  logic [31:0] s2_dword1;
  logic        s2_two;
  logic        s2_kill;
  logic        s2_candidate;
  logic [2:0]  s2_side;
  logic        s2_header0_valid;
  logic        s2_header0_chunk;
  logic [9:0]  s2_header0_length;
  logic        s2_header0_zero;
  logic        s2_header0_one;
  logic        s2_header0_two;
  logic [9:0]  s2_header0_less_one;
  logic        s2_header1_valid;
  logic        s2_header1_chunk;
  logic [9:0]  s2_header1_length;
  logic        s2_header1_zero;
  logic        s2_header1_one;

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic stage_2_clk;

  clock_gate u_stage_2_gate (
    .clk_in      (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .clk_out     (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    s2_dword0 <= s1_dword0;
    s2_dword1 <= s1_dword1;
    s2_two <= s1_two;
    s2_kill <= s1_kill;
    s2_candidate <= s1_candidate;
    s2_side <= s1_side;
    s2_header0_valid <= header0_valid;
    s2_header0_chunk <= header0_chunk;
    s2_header0_length <= header0_length;
    s2_header0_zero <= header0_zero;
    s2_header0_one <= header0_length == 10'd1;
    s2_header0_two <= header0_length == 10'd2;
    s2_header0_less_one <= header0_length - 10'd1;
    s2_header1_valid <= header1_valid;
    s2_header1_chunk <= header1_chunk;
    s2_header1_length <= header1_length;
    s2_header1_zero <= header1_zero;
    s2_header1_one <= header1_length == 10'd1;
  end

  // stage 3: packet parse
  // the zero and one flags of the remaining count are registers, which keeps
  // the count compares out of the parse path
  logic       in_sync;
  logic [9:0] remaining;
  logic       remaining_zero;
  logic       remaining_one;
  logic       chunk_packet;
  logic [9:0] remaining_less_one;
  logic [9:0] remaining_less_two;
  logic       remaining_two;
  logic       remaining_three;

  assign remaining_less_one = remaining - 10'd1;
  assign remaining_less_two = remaining - 10'd2;
  assign remaining_two = remaining == 10'd2;
  assign remaining_three = remaining == 10'd3;

  logic       start;
  logic       sync0;
  logic       header0;
  logic       payload0;
  logic       chunk0;
  logic       sync1;
  logic       next_zero1;
  logic       next_one1;
  logic       type1;
  logic [9:0] remaining1;
  logic       header1;
  logic       payload1;
  logic       chunk1;
  logic       sync_next;
  logic       type_next;
  logic [9:0] remaining_next;
  logic       zero_next;
  logic       one_next;
  logic [1:0] chunk_dwords;
  logic [1:0] parsed_dwords;
  logic [3:0] discard_bytes;

  always_comb begin
    start = s2_candidate && (!in_sync || s2_kill);
    sync0 = start || (in_sync && !s2_kill);

    header0 = sync0 && (start || remaining_zero);
    payload0 = sync0 && !start && !remaining_zero;
    chunk0 = payload0 && chunk_packet;
    sync1 = sync0 && !(header0 && !s2_header0_valid);

    next_zero1 = header0 ? s2_header0_zero : remaining_one;
    next_one1 = header0 ? s2_header0_one : remaining_two;
    type1 = header0 ? s2_header0_chunk : chunk_packet;
    remaining1 = header0 ? s2_header0_length : remaining_less_one;

    header1 = s2_two && sync1 && next_zero1;
    payload1 = s2_two && sync1 && !next_zero1;
    chunk1 = payload1 && type1;

    if (!s2_two) begin
      sync_next = sync1;
      type_next = type1;
      remaining_next = remaining1;
      zero_next = next_zero1;
      one_next = next_one1;
    end else if (header1) begin
      sync_next = s2_header1_valid;
      type_next = s2_header1_chunk;
      remaining_next = s2_header1_length;
      zero_next = s2_header1_zero;
      one_next = s2_header1_one;
    end else begin
      sync_next = sync1;
      type_next = type1;
      remaining_next = header0 ? s2_header0_less_one : remaining_less_two;
      zero_next = header0 ? s2_header0_one : remaining_two;
      one_next = header0 ? s2_header0_two : remaining_three;
    end

    chunk_dwords = {1'b0, chunk0} + {1'b0, chunk1};
    parsed_dwords = s2_two ? 2'd2 : 2'd1;
    discard_bytes = {(parsed_dwords - chunk_dwords), 2'b00} + {1'b0, s2_side};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      in_sync <= 1'b0;
      remaining <= 10'd0;
      remaining_zero <= 1'b1;
      remaining_one <= 1'b0;
      chunk_packet <= 1'b0;
    end else if (s2_valid) begin
      in_sync <= sync_next;
      remaining <= remaining_next;
      remaining_zero <= zero_next;
      remaining_one <= one_next;
      chunk_packet <= type_next;
    end
  end

  // whether stage 4 holds half a word, tracked here so that stage 4 takes
  // its selects from flops
  logic chunk_odd;
  logic keep_half;

  assign keep_half = chunk_odd && !s2_kill;

  always_ff @(posedge clk) begin
    if (clear) begin
      chunk_odd <= 1'b0;
    end else if (s2_valid) begin
      chunk_odd <= keep_half ^ chunk0 ^ chunk1;
    end
  end

  logic        s3_valid;
  logic [1:0]  s3_count;
  logic [31:0] s3_chunk_first;
  logic [31:0] s3_chunk_second;
  logic        s3_keep;
  logic        s3_lost;
  logic [3:0]  s3_discard;

  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // stage 3 clock, shared with the pending half word of stage 4
  logic       stage_3_clk;
  logic [1:0] assembled;

  clock_gate u_stage_3_gate (
    .clk_in      (clk),
    .enable      (s2_valid || (s3_valid && assembled[0])),
    .test_enable (test_enable),
    .clk_out     (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    if (s2_valid) begin
      s3_count <= chunk_dwords;
      s3_chunk_first <= chunk0 ? s2_dword0 : s2_dword1;
      s3_chunk_second <= s2_dword1;
      s3_keep <= keep_half;
      s3_lost <= chunk_odd && s2_kill;
      s3_discard <= discard_bytes;
    end
  end

  // stage 4: word assembly
  logic [31:0] pending;
  logic        push;
  logic [63:0] push_word;
  logic [4:0]  discard_now;

  assign assembled = {1'b0, s3_keep} + s3_count;
  assign push = s3_valid && assembled[1];
  assign push_word = s3_keep ? {s3_chunk_first, pending} : {s3_chunk_second, s3_chunk_first};

  always_comb begin
    discard_now = 5'd0;
    if (s3_valid) begin
      discard_now = {1'b0, s3_discard} + (s3_lost ? 5'd4 : 5'd0);
    end
  end

  always_ff @(posedge stage_3_clk) begin
    if (s3_valid && assembled[0]) begin
      if (assembled[1]) begin
        pending <= s3_chunk_second;
      end else if (!s3_keep) begin
        pending <= s3_chunk_first;
      end
    end
  end

  // discards are passed on at up to 8 bytes a cycle
  logic [5:0] discard_owed;

  assign discard_inc = (discard_owed > 6'd8) ? 4'd8 : discard_owed[3:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      discard_owed <= 6'd0;
    end else begin
      discard_owed <= discard_owed - {2'b00, discard_inc} + {1'b0, discard_now};
    end
  end

  // output queue
  logic [63:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        pop;
  logic [2:0]  in_flight;

  assign cf_wr_valid = queue_count != 3'd0;
  assign cf_wr_data = queue[queue_read];
  assign pop = cf_wr_valid && cf_wr_ready;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && (queue_write == 3'(i))),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign queue[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // dec_ready drops while the queue, the stages and this cycle's input could
  // fill the queue, because each stage can still push a word
  assign in_flight = {2'b00, s1_valid} + {2'b00, s2_valid} + {2'b00, s3_valid} + {2'b00, accept};

  always_ff @(posedge clk) begin
    if (clear) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ({1'b0, queue_count} + {1'b0, in_flight}) < 4'(QUEUE_DEPTH);
    end
  end

  // the assertions wait until rst_n has been low at an edge, because rst_n itself
  // starts at a random value. Synthesis drops the flag, which no logic reads.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && queue_count == 3'(QUEUE_DEPTH)));
      assert (discard_owed < 6'd40);
    end
  end

endmodule
