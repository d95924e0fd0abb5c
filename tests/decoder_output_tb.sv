`timescale 1ns/1ps

module decoder_output_tb #(
  parameter int P = 7
);
  localparam int GROUPS = (256 + P - 1) / P;
  localparam int LINE_DEPTH = 2 * GROUPS + 8;
  localparam int RESULT_DELAY = GROUPS + 8;
  localparam int BLOCKS = 160;
  localparam int FLUSH_BLOCK = 90;
  localparam int STALL_PERCENT = 40;
  localparam int SEED = 1207;
  localparam real PERIOD = 0.88889;

  typedef struct packed {
    logic [5:0] a_group;
    logic [2:0] a_lane;
    logic [7:0] a_value;
    logic       a_fix;
    logic [5:0] b_group;
    logic [2:0] b_lane;
    logic [7:0] b_value;
    logic       b_fix;
    logic       uncorrectable;
    logic       corrected;
    logic [1:0] lane;
  } result_t;

  localparam int RESULT_BITS = $bits(result_t);

  typedef struct packed {
    logic           valid;
    logic           first;
    logic [8*P-1:0] data;
  } slot_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  lane;
    logic        uncorrectable;
    logic        first;
    logic        last;
  } word_t;

  logic clk = 0;
  always #(PERIOD / 2) clk = ~clk;

  logic           rst_n = 0;
  logic           flush = 0;
  logic           advance;
  logic           output_ready;
  logic           line_valid = 0;
  logic           line_first = 0;
  logic [8*P-1:0] line_data = 'x;
  logic           result_empty = 1;
  logic           result_pop;
  result_t        head = 'x;
  logic           dec_valid;
  logic [63:0]    dec_data;
  logic [1:0]     dec_lane;
  logic           dec_first;
  logic           dec_last;
  logic           dec_uncorrectable;
  logic           dec_ready = 0;
  logic [31:0]    corrected_count;
  logic [31:0]    uncorrectable_count;

  rs_decoder_output #(.P(P)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .flush               (flush),
    .advance             (advance),
    .output_ready        (output_ready),
    .line_valid          (line_valid),
    .line_data           (line_data),
    .result_empty        (result_empty),
    .result_pop          (result_pop),
    .head_a_group        (head.a_group),
    .head_a_lane         (head.a_lane),
    .head_a_value        (head.a_value),
    .head_a_fix          (head.a_fix),
    .head_b_group        (head.b_group),
    .head_b_lane         (head.b_lane),
    .head_b_value        (head.b_value),
    .head_b_fix          (head.b_fix),
    .head_uncorrectable  (head.uncorrectable),
    .head_corrected      (head.corrected),
    .head_lane           (head.lane),
    .dec_valid           (dec_valid),
    .dec_data            (dec_data),
    .dec_lane            (dec_lane),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_ready           (dec_ready),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count)
  );

  // groups offered at the input of the delay line, and the decoder's advance rule
  logic           group_valid = 0;
  logic           block_open = 0;
  logic [8*P-1:0] group_data;
  int             source_group = 0;
  int             source_gap = 0;
  logic [7:0]     received [256];
  result_t        source_result;

  assign advance = output_ready && (group_valid || !block_open);

  slot_t   line [$];
  result_t pending [$];
  longint  pending_due [$];
  result_t results [$];
  word_t   expected [$];

  longint cycle = 0;
  int     blocks_started = 0;
  int     blocks_corrected = 0;
  int     blocks_uncorrectable = 0;
  int     fixes = 0;
  int     fixes_in_first_group = 0;
  int     popped_corrected = 0;
  int     popped_uncorrectable = 0;
  int     words_checked = 0;
  int     words_dropped = 0;
  int     stall_cycles = 0;
  int     full_cycles = 0;
  int     entry_gate_cycles = 0;
  int     entry_loads = 0;
  bit     flushed = 0;
  bit     after_flush = 0;
  int     errors [string];

  task automatic fail(string kind, string message);
    if (!errors.exists(kind))
      errors[kind] = 0;
    if (errors[kind] < 5)
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    errors[kind]++;
  endtask

  function automatic int pick_position();
    int kind;
    kind = $urandom_range(9);
    if (kind < 2)
      return $urandom_range(P - 1, 1);
    if (kind < 3)
      return $urandom_range(255, (GROUPS - 1) * P);
    return $urandom_range(255, 1);
  endfunction

  // Unused correction fields carry random values, so that the DUT is seen to
  // ignore them. Byte 0 is the status byte, which no correction touches.
  task automatic start_block();
    logic [7:0] sent [256];
    int         kind;
    int         position_a;
    int         position_b;
    word_t      word;

    for (int i = 0; i < 256; i++)
      received[i] = 8'($urandom);
    source_result = RESULT_BITS'({$urandom, $urandom});
    source_result.a_fix = 0;
    source_result.b_fix = 0;
    source_result.uncorrectable = 0;
    source_result.corrected = 0;
    sent = received;

    kind = $urandom_range(99);
    if (kind < 10) begin
      source_result.uncorrectable = 1;
      blocks_uncorrectable++;
    end else if (kind < 35) begin
      position_a = pick_position();
      source_result.a_fix = 1;
      source_result.a_group = 6'(position_a / P);
      source_result.a_lane = 3'(position_a % P);
      source_result.a_value = 8'($urandom_range(255, 1));
      sent[position_a] ^= source_result.a_value;
      fixes++;
      fixes_in_first_group += (position_a < P);
      if ($urandom_range(1) == 1) begin
        do position_b = pick_position(); while (position_b == position_a);
        source_result.b_fix = 1;
        source_result.b_group = 6'(position_b / P);
        source_result.b_lane = 3'(position_b % P);
        source_result.b_value = 8'($urandom_range(255, 1));
        sent[position_b] ^= source_result.b_value;
        fixes++;
        fixes_in_first_group += (position_b < P);
      end
      source_result.corrected = 1;
      blocks_corrected++;
    end

    for (int w = 0; w < 32; w++) begin
      for (int i = 0; i < 8; i++)
        word.data[8*i +: 8] = sent[8*w + i];
      word.lane = source_result.lane;
      word.uncorrectable = source_result.uncorrectable;
      word.first = (w == 0);
      word.last = (w == 31);
      expected.push_back(word);
    end
    blocks_started++;
  endtask

  // bytes past the end of the block in the last group are random
  function automatic logic [8*P-1:0] make_group(int group);
    logic [8*P-1:0] data;
    for (int lane = 0; lane < P; lane++)
      data[8*lane +: 8] = (group * P + lane < 256) ? received[group * P + lane] : 8'($urandom);
    return data;
  endfunction

  task automatic clear_models();
    words_dropped += expected.size();
    line.delete();
    for (int i = 0; i < LINE_DEPTH; i++)
      line.push_back('{valid: 0, first: 0, data: 'x});
    pending.delete();
    pending_due.delete();
    results.delete();
    expected.delete();
    source_group = 0;
    source_gap = 0;
    group_valid <= 0;
    block_open <= 0;
  endtask

  task automatic check_outputs();
    word_t actual;
    word_t wanted;

    if (!rst_n)
      return;
    if ($isunknown({dec_valid, output_ready, result_pop}))
      fail("unknown", $sformatf("dec_valid %b, output_ready %b, result_pop %b", dec_valid, output_ready, result_pop));
    if (after_flush && dec_valid !== 1'b0)
      fail("flush", "dec_valid high after the flush");
    if (flush)
      return;

    if (dec_valid && !dec_ready)
      stall_cycles++;
    if (!output_ready)
      full_cycles++;
    if (dut.g_buffer[1].u_gate.enable === 1'b1) begin
      entry_gate_cycles++;
      if (dut.push === 1'b1)
        entry_loads++;
    end

    if (result_pop !== (advance && line_valid && line_first))
      fail("pop", $sformatf("result_pop %b with advance %b, line_valid %b, first group %b",
                            result_pop, advance, line_valid, line_first));
    if (result_pop === 1'b1 && result_empty)
      fail("pop", "result_pop with the result queue empty");

    if (dec_valid === 1'b1 && dec_ready) begin
      actual = {dec_data, dec_lane, dec_uncorrectable, dec_first, dec_last};
      if (expected.size() == 0) begin
        fail("extra", $sformatf("word %h lane %0d first %b last %b with none expected",
                                dec_data, dec_lane, dec_first, dec_last));
      end else begin
        wanted = expected.pop_front();
        if (actual !== wanted)
          fail("word", $sformatf("word %0d: data %h lane %0d uncorrectable %b first %b last %b, expected %h %0d %b %b %b",
                                 words_checked, actual.data, actual.lane, actual.uncorrectable, actual.first,
                                 actual.last, wanted.data, wanted.lane, wanted.uncorrectable, wanted.first,
                                 wanted.last));
        words_checked++;
      end
    end
  endtask

  always @(posedge clk) begin
    slot_t entering;

    cycle++;
    if (cycle == 1)
      void'($urandom(SEED));
    check_outputs();
    after_flush = flush;

    if (!rst_n || flush) begin
      clear_models();
      flush <= 0;
    end else begin
      // result queue
      if (result_pop === 1'b1 && results.size() != 0) begin
        popped_corrected += results[0].corrected;
        popped_uncorrectable += results[0].uncorrectable;
        void'(results.pop_front());
      end
      while (pending.size() != 0 && pending_due[0] <= cycle) begin
        results.push_back(pending.pop_front());
        void'(pending_due.pop_front());
      end
      if (results.size() > 2)
        fail("bench", "more than two results queued");

      // delay line and input groups
      if (advance) begin
        entering = '{valid: group_valid, first: group_valid && source_group == 0, data: group_data};
        line.push_back(entering);
        void'(line.pop_front());
        if (group_valid) begin
          if (source_group == GROUPS - 1) begin
            pending.push_back(source_result);
            pending_due.push_back(cycle + longint'(RESULT_DELAY));
          end
          block_open <= (source_group != GROUPS - 1);
          source_group = (source_group + 1) % GROUPS;
        end
      end
      if (!group_valid || advance) begin
        if (source_gap > 0) begin
          source_gap--;
          group_valid <= 0;
        end else if ((source_group != 0 || blocks_started < BLOCKS) && $urandom_range(99) < 85) begin
          if (source_group == 0)
            start_block();
          group_data <= make_group(source_group);
          group_valid <= 1;
          if (source_group == GROUPS - 1 && $urandom_range(99) < 30)
            source_gap = $urandom_range(12, 1);
        end else begin
          group_valid <= 0;
        end
      end

      // one flush while a block is half in the line, away from a block start
      if (!flushed && blocks_started == FLUSH_BLOCK && source_group == GROUPS / 2
          && !(line[0].valid && line[0].first)) begin
        flush <= 1;
        flushed = 1;
      end
    end

    line_valid <= line[0].valid;
    line_first <= line[0].first;
    line_data <= line[0].valid ? line[0].data : 'x;
    result_empty <= (results.size() == 0);
    head <= (results.size() != 0) ? results[0] : 'x;
    dec_ready <= rst_n && $urandom_range(99) >= STALL_PERCENT;
  end

  initial begin
    string summary;
    string problems;
    int    total;
    bit    drained;

    repeat (4) @(posedge clk);
    rst_n <= 1;

    drained = 0;
    for (int i = 0; i < BLOCKS * GROUPS * 4 && !drained; i++) begin
      @(posedge clk);
      drained = (blocks_started == BLOCKS && source_group == 0 && !group_valid && expected.size() == 0);
    end
    repeat (20) @(posedge clk);
    if (!drained)
      fail("missing", $sformatf("%0d words still expected at the end", expected.size()));

    if (corrected_count !== 32'(popped_corrected) || uncorrectable_count !== 32'(popped_uncorrectable))
      fail("count", $sformatf("corrected_count %0d, uncorrectable_count %0d, expected %0d and %0d",
                              corrected_count, uncorrectable_count, popped_corrected, popped_uncorrectable));
    if (entry_loads == 0)
      fail("entry 1", "entry 1 never loaded");
    if (fixes_in_first_group == 0)
      fail("bench", "no correction in the first group of a block");

    summary = $sformatf("%0d words of %0d blocks (%0d corrected with %0d fixes, %0d in group 0, %0d uncorrectable, %0d words flushed), %0d stall cycles, %0d full cycles, entry 1 gate open %0d cycles, loaded %0d times",
                        words_checked, blocks_started, blocks_corrected, fixes, fixes_in_first_group,
                        blocks_uncorrectable, words_dropped, stall_cycles, full_cycles, entry_gate_cycles, entry_loads);
    if (errors.num() != 0) begin
      problems = "";
      total = 0;
      foreach (errors[kind]) begin
        problems = {problems, (problems == "") ? "" : ", ", $sformatf("%s %0d", kind, errors[kind])};
        total += errors[kind];
      end
      $display("FAIL decoder_output: %0d errors (%s); %s", total, problems, summary);
      $fatal(1, "decoder output stage failed");
    end else begin
      $display("PASS decoder_output: %s", summary);
    end
    $finish;
  end
endmodule
