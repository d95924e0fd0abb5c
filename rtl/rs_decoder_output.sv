module rs_decoder_output #(
  parameter int P = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           flush,
  input  logic           advance,
  output logic           output_ready,
  input  logic           line_valid,
  input  logic [8*P-1:0] line_data,
  input  logic           result_empty,
  output logic           result_pop,
  input  logic [5:0]     head_a_group,
  input  logic [2:0]     head_a_lane,
  input  logic [7:0]     head_a_value,
  input  logic           head_a_fix,
  input  logic [5:0]     head_b_group,
  input  logic [2:0]     head_b_lane,
  input  logic [7:0]     head_b_value,
  input  logic           head_b_fix,
  input  logic           head_uncorrectable,
  input  logic           head_corrected,
  input  logic [1:0]     head_lane,
  output logic           dec_valid,
  output logic [63:0]    dec_data,
  output logic [1:0]     dec_lane,
  output logic           dec_first,
  output logic           dec_last,
  output logic           dec_uncorrectable,
  input  logic           dec_ready,
  output logic [31:0]    corrected_count,
  output logic [31:0]    uncorrectable_count
);

  localparam int GROUPS = (256 + P - 1) / P;
  localparam int LAST_SYMBOLS = 256 - (GROUPS - 1) * P;

  logic       clear;
  logic       move;
  logic [5:0] group;
  logic       block_start;

  assign clear = !rst_n || flush;
  assign move = advance && line_valid;
  assign block_start = (group == 6'd0);
  assign result_pop = move && block_start;

  always_ff @(posedge clk) begin
    if (clear)
      group <= 6'd0;
    else if (move)
      group <= (group == 6'(GROUPS - 1)) ? 6'd0 : group + 6'd1;
  end

  // the assertion waits until rst_n has been low at an edge, because rst_n itself
  // starts at a random value. Synthesis drops the flag, which no logic reads.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !flush && result_pop)
      assert (!result_empty);
  end

  // result of the leaving block
  logic [5:0] held_a_group;
  logic [2:0] held_a_lane;
  logic [7:0] held_a_value;
  logic       held_a_fix;
  logic [5:0] held_b_group;
  logic [2:0] held_b_lane;
  logic [7:0] held_b_value;
  logic       held_b_fix;
  logic       held_uncorrectable;
  logic [1:0] held_lane;
  logic       held_clk;

  clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (result_pop),
    .test_enable (test_enable),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_a_group <= head_a_group;
    held_a_lane <= head_a_lane;
    held_a_value <= head_a_value;
    held_a_fix <= head_a_fix;
    held_b_group <= head_b_group;
    held_b_lane <= head_b_lane;
    held_b_value <= head_b_value;
    held_b_fix <= head_b_fix;
    held_uncorrectable <= head_uncorrectable;
    held_lane <= head_lane;
  end

  logic       hit_a;
  logic       hit_b;
  logic [2:0] lane_a;
  logic [2:0] lane_b;
  logic [7:0] value_a;
  logic [7:0] value_b;

  assign hit_a = block_start ? (head_a_fix && head_a_group == 6'd0) : (held_a_fix && held_a_group == group);
  assign hit_b = block_start ? (head_b_fix && head_b_group == 6'd0) : (held_b_fix && held_b_group == group);
  assign lane_a = block_start ? head_a_lane : held_a_lane;
  assign lane_b = block_start ? head_b_lane : held_b_lane;
  assign value_a = block_start ? head_a_value : held_a_value;
  assign value_b = block_start ? head_b_value : held_b_value;

  // correction
  logic           corrected_valid;
  logic [8*P-1:0] corrected_data;
  logic           corrected_last;
  logic [1:0]     corrected_lane;
  logic           corrected_flag;
  logic           corrected_clk;

  always_ff @(posedge clk) begin
    if (clear)
      corrected_valid <= 1'b0;
    else if (advance)
      corrected_valid <= line_valid;
  end

  clock_gate u_corrected_gate (
    .clk_in      (clk),
    .enable      (move),
    .test_enable (test_enable),
    .clk_out     (corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    for (int lane = 0; lane < P; lane++)
      corrected_data[8*lane +: 8] <= line_data[8*lane +: 8]
        ^ ((hit_a && lane_a == 3'(lane)) ? value_a : 8'h00)
        ^ ((hit_b && lane_b == 3'(lane)) ? value_b : 8'h00);
    corrected_last <= (group == 6'(GROUPS - 1));
    corrected_lane <= block_start ? head_lane : held_lane;
    corrected_flag <= block_start ? head_uncorrectable : held_uncorrectable;
  end

  // block counts. A count steps at most once a block, so its next value is
  // prepared a cycle ahead in two halves.
  logic        count_corrected;
  logic        count_uncorrectable;
  logic [16:0] corrected_low_next;
  logic [15:0] corrected_high_next;
  logic [16:0] uncorrectable_low_next;
  logic [15:0] uncorrectable_high_next;

  always_ff @(posedge clk) begin
    corrected_low_next <= {1'b0, corrected_count[15:0]} + 17'd1;
    corrected_high_next <= corrected_count[31:16] + 16'd1;
    uncorrectable_low_next <= {1'b0, uncorrectable_count[15:0]} + 17'd1;
    uncorrectable_high_next <= uncorrectable_count[31:16] + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
      corrected_count <= 32'd0;
      uncorrectable_count <= 32'd0;
    end else begin
      count_corrected <= result_pop && head_corrected;
      count_uncorrectable <= result_pop && head_uncorrectable;
      if (count_corrected)
        corrected_count <= {corrected_low_next[16] ? corrected_high_next : corrected_count[31:16],
                            corrected_low_next[15:0]};
      if (count_uncorrectable)
        uncorrectable_count <= {uncorrectable_low_next[16] ? uncorrectable_high_next : uncorrectable_count[31:16],
                                uncorrectable_low_next[15:0]};
    end
  end

  // entries toward the output buffer
  logic        push;
  logic [63:0] push_data;

  if (P == 8) begin : g_direct

    assign push = advance && corrected_valid;
    assign push_data = corrected_data;

  end else begin : g_gearbox

    // fewer than 8 bytes wait between entries, and 256 is a multiple of 8,
    // so every block starts and ends on an entry boundary
    localparam int CAPACITY = P + 7;

    logic [8*CAPACITY-1:0] packed_data;
    logic [3:0]            packed_count;
    logic [3:0]            take;
    logic                  complete;
    logic [8*CAPACITY-1:0] combined;
    logic [8*CAPACITY-1:0] inserted;
    logic [CAPACITY-1:0]   insert_mask;
    logic                  packing_clk;

    assign take = corrected_last ? 4'(LAST_SYMBOLS) : 4'(P);
    assign complete = (packed_count + take >= 4'd8);
    assign push = advance && corrected_valid && complete;
    assign push_data = combined[63:0];

    always_comb begin
      inserted = (8*CAPACITY)'(corrected_data) << (8 * packed_count);
      insert_mask = CAPACITY'(8'hFF) << packed_count;
      for (int i = 0; i < CAPACITY; i++)
        combined[8*i +: 8] = insert_mask[i] ? inserted[8*i +: 8] : packed_data[8*i +: 8];
    end

    always_ff @(posedge clk) begin
      if (clear)
        packed_count <= 4'd0;
      else if (advance && corrected_valid)
        packed_count <= packed_count + take - (complete ? 4'd8 : 4'd0);
    end

    clock_gate u_packing_gate (
      .clk_in      (clk),
      .enable      (advance && corrected_valid),
      .test_enable (test_enable),
      .clk_out     (packing_clk)
    );

    always_ff @(posedge packing_clk) begin
      packed_data <= complete ? combined >> 64 : combined;
    end

  end

  // two-entry output buffer, whose count alone gives output_ready, so that
  // dec_ready goes no further than the buffer
  logic [1:0][68:0] buffer;
  logic [68:0]      buffer_head;
  logic [68:0]      buffer_tail;
  logic [68:0] incoming;
  logic [1:0]  buffer_count;
  logic        entry_first;
  logic        pull;
  logic        offered;
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_clk;

  // the last group of a block always completes the block's last entry
  assign incoming = {push_data, corrected_lane, corrected_flag, entry_first, corrected_last};
  assign output_ready = (buffer_count != 2'd2);
  assign dec_valid = (buffer_count != 2'd0);
  assign pull = dec_valid && dec_ready;
  assign {dec_data, dec_lane, dec_uncorrectable, dec_first, dec_last} = buffer[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_count <= 2'd0;
      entry_first <= 1'b1;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pull};
      if (push)
        entry_first <= corrected_last;
    end
  end

  // the entry gates open on any advance with a corrected group rather than
  // on push, whose packing sum is too deep for an enable, so the entries keep
  // their own conditions
  assign offered = advance && corrected_valid;
  assign buffer_enable[0] = pull || (offered && buffer_count == 2'd0);
  assign buffer_enable[1] = offered && buffer_count == 2'd1 && !pull;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (buffer_enable[entry]),
      .test_enable (test_enable),
      .clk_out     (buffer_clk[entry])
    );
  end

  always_ff @(posedge buffer_clk[0]) begin
    if (pull)
      buffer_head <= (buffer_count == 2'd2) ? buffer[1] : incoming;
    else if (push && buffer_count == 2'd0)
      buffer_head <= incoming;
  end

  always_ff @(posedge buffer_clk[1]) begin
    if (push && (buffer_count == 2'd2 || (buffer_count == 2'd1 && !pull)))
      buffer_tail <= incoming;
  end

  assign buffer = {buffer_tail, buffer_head};

endmodule
