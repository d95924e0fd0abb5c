module dp_tx_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        neighbour_in_reset,

  input  logic        req_async,
  input  logic        req_phase_async,
  output logic        ack,
  output logic        ack_phase,
  output logic        need,
  output logic        resetting,

  input  logic [10:0] write_count_async,
  output logic [10:0] read_count_gray,
  output logic [10:0] departure_gray,
  input  logic [63:0] tags,

  output logic        ram_ren,
  output logic [5:0]  ram_raddr,
  output logic        entry_load,

  output logic        scramble_start,
  output logic [3:0]  scramble_header,
  output logic        append,
  output logic [3:0]  append_position,
  output logic        clear,

  output logic        frame_data,
  output logic        frame_start,
  output logic [3:0]  frame_header,
  output logic        consume,

  output logic        send_valid,
  output logic        encode_start,
  output logic        encode,
  output logic        parity_high,
  output logic        parity_low
);

  localparam int PAIR_CYCLES = 99;
  localparam int PARITY_CYCLE = 97;
  localparam int DATA_PAIR_ENTRIES = 59;

  function automatic logic [10:0] to_gray(logic [10:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [10:0] from_gray(logic [10:0] gray);
    logic [10:0] binary;
    for (int i = 0; i < 11; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  typedef struct packed {
    logic       valid;
    logic       start;
    logic [3:0] header;
    logic       data;
    logic       consume;
    logic       encode;
    logic       parity_high;
    logic       parity_low;
  } control_t;

  logic        flushing;
  logic [10:0] write_count_sync;
  logic [10:0] write_count_q;
  logic [10:0] read_count_q;
  logic [10:0] departures_q;
  logic        tag_hit_q;
  logic [6:0]  cycle_q;
  logic [5:0]  offset_q;
  logic        data_q;
  logic        reading_q;
  logic [3:0]  level_q;
  control_t    control;
  control_t    control_q [1:4];
  logic        append_q [1:2];
  logic [3:0]  position_q [1:2];

  logic [10:0] available;
  logic        pair_start;
  logic        header_here;
  logic        start_data;
  logic        data;
  logic        reading;
  logic [3:0]  needed;
  logic        issue;
  logic [4:0]  level_sum;
  logic [3:0]  level_next;
  logic [10:0] read_count_next;
  logic [10:0] departures_next;

  flush_follower u_flush_follower (
    .clk                (clk),
    .rst_n              (rst_n),
    .neighbour_in_reset (neighbour_in_reset),
    .req_async          (req_async),
    .req_phase_async    (req_phase_async),
    .ack                (ack),
    .ack_phase          (ack_phase),
    .need               (need),
    .resetting          (resetting),
    .flushing           (flushing)
  );

  sync_bits #(.WIDTH(11)) u_write_count_sync (
    .clk (clk),
    .d   (write_count_async),
    .q   (write_count_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flushing)
      write_count_q <= '0;
    else
      write_count_q <= from_gray(write_count_sync);
  end

  // pair schedule
  // offset_q counts nibbles from this cycle's first bit to the next block start
  always_comb begin
    available = write_count_q - read_count_q;
    pair_start = cycle_q == 7'd0;
    header_here = offset_q < 6'd10;
    start_data = !flushing && !neighbour_in_reset && available >= 11'(DATA_PAIR_ENTRIES);
    data = pair_start ? start_data : data_q;
    reading = pair_start ? start_data : reading_q && !flushing;

    control.valid = 1'b1;
    control.start = pair_start;
    control.header = header_here ? offset_q[3:0] : 4'hF;
    control.data = data;
    control.consume = data && cycle_q < 7'(PARITY_CYCLE);
    control.encode = cycle_q < 7'(PARITY_CYCLE);
    control.parity_high = cycle_q == 7'(PARITY_CYCLE);
    control.parity_low = cycle_q == 7'(PARITY_CYCLE + 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
      offset_q <= '0;
      data_q <= 1'b0;
      reading_q <= 1'b0;
    end
    else begin
      data_q <= data;
      reading_q <= reading;
      if (cycle_q == 7'(PAIR_CYCLES - 1)) begin
        cycle_q <= '0;
        offset_q <= '0;
      end
      else begin
        cycle_q <= cycle_q + 7'd1;
        offset_q <= header_here ? offset_q + 6'd23 : offset_q - 6'd10;
      end
    end
  end

  // read an entry only when the buffered bits cannot cover this cycle, so that few reads are
  // still on their way back to the core side when the next pair is decided
  // every length here is a multiple of 4 bits, so the level counts nibbles
  always_comb begin
    needed = !control.consume ? 4'd0 : header_here ? 4'd9 : 4'd10;
    issue = reading && level_q < needed && available != 11'd0;
    level_sum = {1'b0, level_q} + (issue ? 5'd16 : 5'd0);
    // the sum falls short only when a flush has emptied the buffer during a data pair
    level_next = level_sum < {1'b0, needed} ? 4'd0 : 4'(level_sum - {1'b0, needed});
    read_count_next = read_count_q + {10'd0, issue};
    departures_next = departures_q + {10'd0, tag_hit_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      level_q <= '0;
      read_count_q <= '0;
      read_count_gray <= '0;
      tag_hit_q <= 1'b0;
      departures_q <= '0;
      departure_gray <= '0;
    end
    else begin
      level_q <= level_next;
      read_count_q <= read_count_next;
      read_count_gray <= to_gray(read_count_next);
      // the tag array has no synchronizer, because a tag is stable once its write count has crossed
      tag_hit_q <= issue && tags[read_count_q[5:0]];
      departures_q <= departures_next;
      departure_gray <= to_gray(departures_next);
    end
  end

  assign ram_ren = issue;
  assign ram_raddr = read_count_q[5:0];

  // lane control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++)
        control_q[i] <= '0;
      append_q[1] <= 1'b0;
      append_q[2] <= 1'b0;
    end
    else begin
      control_q[1] <= control;
      for (int i = 2; i <= 4; i++)
        control_q[i] <= control_q[i - 1];
      append_q[1] <= issue;
      append_q[2] <= append_q[1] && !flushing;
    end
  end

  always_ff @(posedge clk) begin
    position_q[1] <= level_q;
    position_q[2] <= position_q[1];
  end

  assign entry_load = append_q[1];
  assign scramble_start = control_q[2].start;
  assign scramble_header = control_q[2].header;
  assign append = append_q[2];
  assign append_position = position_q[2];
  assign clear = flushing;

  assign frame_data = control_q[3].data;
  assign frame_start = control_q[3].start;
  assign frame_header = control_q[3].header;
  assign consume = control_q[3].consume;

  assign send_valid = control_q[4].valid;
  assign encode_start = control_q[4].start;
  assign encode = control_q[4].encode;
  assign parity_high = control_q[4].parity_high;
  assign parity_low = control_q[4].parity_low;

endmodule
