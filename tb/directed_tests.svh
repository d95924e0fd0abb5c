  // lock loss inside a block

  int lock_loss_word = -1;

  function automatic int lock_loss_source_row(input int row);
    if (row < u_frl.loop_end) return row;
    return u_frl.loop_first + (row - u_frl.loop_first) % (u_frl.loop_end - u_frl.loop_first);
  endfunction

  // all four rs(255,251) syndromes of a recovered lane block are zero
  function automatic bit lock_loss_codeword(input int row, input int lane);
    logic [7:0] syndrome [4] = '{default: '0};
    for (int k = 1; k < 256; k++)
      for (int j = 0; j < 4; j++) begin
        logic [7:0] value = syndrome[j];
        for (int step = 0; step < j; step++) value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
        syndrome[j] = value ^ u_frl.rows[row][lane][8 * k +: 8];
      end
    return syndrome[0] == '0 && syndrome[1] == '0 && syndrome[2] == '0 && syndrome[3] == '0;
  endfunction

  // an invalid or misplaced header inside a block row of a clean stretch: the index being written is dropped and
  // counted, none of it is decoded, and the stream resumes at a later packet start
  task automatic test_lock_loss_in_block();
    int lead [4] = '{7, 3 * 36 + 20, 8 * 36, 5 * 36 + 33};
    int lane = 1;
    int character = 60;
    int header = 0;
    int rate_b = 0;
    int row = -1;
    int position;
    bit codeword [256][4];
    logic [31:0] value, events;
    logic [31:0] drops [2];
    logic [31:0] corrected [2];
    logic [31:0] uncorrectable [2];
    int delivered_before;
    realtime settle;

    void'($value$plusargs("loss_lane=%d", lane));
    void'($value$plusargs("loss_character=%d", character));
    void'($value$plusargs("loss_header=%d", header));
    void'($value$plusargs("loss_rate_b=%d", rate_b));
    if (lane < 0 || lane > 3 || character < 4 || character > 127 || header == 2) begin
      fail($sformatf("lock loss: lane %0d, character %0d, header %0d", lane, character, header));
      return;
    end

    load_case("workload", 0);
    u_frl.extract_rows();
    if (rate_b != 0) set_link_rate(1);
    reset_all();
    if (rate_b != 0) set_rate_b(1);
    configure(WORKLOAD_FIRST, WORKLOAD_COUNT, WORKLOAD_TARGET);

    // the counters are compared across rows whose blocks are all codewords
    for (int r = 0; r < u_frl.row_count; r++)
      for (int n = 0; n < 4; n++) codeword[r][n] = lock_loss_codeword(r, n);
    for (int candidate = 8; candidate < 400 && row < 0; candidate++) begin
      bit clean = 1;
      for (int r = candidate - 6; r <= candidate + 14; r++)
        for (int n = 0; n < 4; n++)
          if (!codeword[lock_loss_source_row(r)][n]) clean = 0;
      if (clean) row = candidate;
    end
    if (row < 0) begin
      fail("lock loss: no stretch of 21 error-free block rows in the serial stream");
      return;
    end
    position = lead[lane] + 18 * (128 * row + character);
    $display("[%0.3f ns] lock loss: header %0d at character %0d of lane %0d in block row %0d (source row %0d)",
             $realtime, header, character, lane, row, lock_loss_source_row(row));

    // serial stream, and the header bits written over the source word that carries them
    u_dp.u_scoreboard.start(0);
    @(posedge frl_rx_clk);
    u_frl.start_serial(lead);
    lock_loss_word = -1;
    fork
      for (int word = 0; word <= (lead[lane] + 2304 * (row + 12)) / 36; word++) begin
        @(negedge frl_rx_clk);
        #0.1;
        for (int i = 0; i < 2; i++)
          if ((position + i) / 36 == word) u_frl.frl_rx_data[36 * lane + (position + i) % 36] = header[i];
        lock_loss_word = word;
      end
    join_none

    while (lock_loss_word < (lead[lane] + 2304 * (row - 1)) / 36) @(posedge frl_rx_clk);
    read_register(ADDRESS_STATUS, value);
    if (value[8:4] != 5'h1F) fail($sformatf("lock loss: STATUS %h before block row %0d", value, row));
    clear_events();
    read_register(ADDRESS_DROP_COUNT, drops[0]);
    read_register(ADDRESS_CORRECTED_COUNT, corrected[0]);
    read_register(ADDRESS_UNCORRECTABLE_COUNT, uncorrectable[0]);
    if (lock_loss_word >= position / 36) fail("lock loss: counters read too late");

    wait_status(32'h10 << lane, '0, 400, $sformatf("lane %0d lock after header %0d", lane, header));
    wait_status(STATUS_LANES, STATUS_LANES, 800, "lanes aligned again");
    delivered_before = u_dp.u_scoreboard.delivered;

    // decoded rows stay inside the clean stretch
    while (lock_loss_word < (lead[lane] + 2304 * (row + 10)) / 36) @(posedge frl_rx_clk);
    read_register(ADDRESS_DROP_COUNT, drops[1]);
    read_register(ADDRESS_CORRECTED_COUNT, corrected[1]);
    read_register(ADDRESS_UNCORRECTABLE_COUNT, uncorrectable[1]);
    read_register(ADDRESS_EVENTS, events);
    if (drops[1] - drops[0] != 1)
      fail($sformatf("lock loss: DROP_COUNT rose by %0d, expected 1 for the broken block index", drops[1] - drops[0]));
    if (corrected[1] != corrected[0])
      fail($sformatf("lock loss: CORRECTED_COUNT rose by %0d without a symbol error", corrected[1] - corrected[0]));
    if (uncorrectable[1] != uncorrectable[0])
      fail($sformatf("lock loss: UNCORRECTABLE_COUNT rose by %0d without a symbol error",
                     uncorrectable[1] - uncorrectable[0]));
    if ((events & (EVENT_DROP | EVENT_CORRECTED | EVENT_UNCORRECTABLE)) != EVENT_DROP)
      fail($sformatf("lock loss: EVENTS %h, expected DROP alone", events));

    // stream resumes at a packet start
    settle = rate_b != 0 ? 24000.0 : 12000.0;
    #(settle);
    if (u_dp.u_scoreboard.delivered - delivered_before < 1000)
      fail($sformatf("lock loss: %0d chunk words delivered after the lanes realigned",
                     u_dp.u_scoreboard.delivered - delivered_before));
    u_frl.stop_serial();
    wait_delivery(20000.0);
    u_dp.u_scoreboard.finish(0);
  endtask

  // counter copies and lane status before the frl reset

  task automatic expect_copies_clear(input string when);
    expect_register(ADDRESS_DROP_COUNT, '0, {when, ": DROP_COUNT"});
    expect_register(ADDRESS_CORRECTED_COUNT, '0, {when, ": CORRECTED_COUNT"});
    expect_register(ADDRESS_UNCORRECTABLE_COUNT, '0, {when, ": UNCORRECTABLE_COUNT"});
    expect_register(ADDRESS_UNDERFLOW_COUNT, '0, {when, ": UNDERFLOW_COUNT"});
    expect_register(ADDRESS_FULLNESS, '0, {when, ": FULLNESS"});
    expect_register(ADDRESS_STATUS, '0, {when, ": STATUS lanes"}, STATUS_LANES);
    expect_register(ADDRESS_EVENTS, '0, {when, ": EVENTS"});
    if (irq !== 1'b0) fail($sformatf("%s: irq %b with every event enabled", when, irq));
  endtask

  // Every reset port is low from time 0 and the late clocks never make an edge before the ports rise, so
  // those domains stay in reset, with registers at their power-up values, until their clocks start.
  task automatic counter_copies_late_start(input bit core_late);
    string start = core_late ? "clk_core late" : "FRL and DP clocks late";
    core_rst_n = 1'b0;
    frl_rx_rst_n = 1'b0;
    dp_tx_rst_n = 1'b0;
    hresetn = 1'b0;
    if (core_late) core_clock_run = 0;
    else begin
      frl_clock_run = 0;
      dp_clock_run = 0;
    end
    load_case("short", 1);

    // release with the late clocks stopped
    #(80 * core_half);
    @(negedge hclk) hresetn = 1'b1;
    core_rst_n = 1'b1;
    frl_rx_rst_n = 1'b1;
    dp_tx_rst_n = 1'b1;
    write_register(ADDRESS_IRQ_ENABLE, 32'hF);
    repeat (40) @(posedge hclk);
    expect_copies_clear({start, ", before the late clocks start"});

    // the late domains are reset at their first edges, and an APPLY sent
    // before clk_core starts is refused
    if (core_late) begin
      u_ahb.set(0, 1, ADDRESS_CMD, 32'h1);
      fork
        u_ahb.run(1);
        begin
          repeat (64) @(posedge hclk);
          core_clock_run = 1;
        end
      join
      if (!u_ahb.result_error[0])
        fail($sformatf("%s: CMD.APPLY before the core domain was reset got OKAY after %0d wait states", start,
                       u_ahb.result_waits[0]));
      // a register port still waiting on the APPLY holds the bus for good
      if (hreadyout !== 1'b1) return;
    end else begin
      frl_clock_run = 1;
      dp_clock_run = 1;
    end
    #400;
    expect_copies_clear({start, ", after the late clocks start"});
    write_register(ADDRESS_IRQ_ENABLE, 0);

    // traffic from this start
    configure(WORKLOAD_FIRST, WORKLOAD_COUNT, WORKLOAD_TARGET);
    play_case();
    u_frl.wait_played();
    #2000;
    check_case_counts(start);
    drain();
    u_dp.u_scoreboard.finish(0);
  endtask

  // hreadyout and hresp as hresetn falls

  // An address phase at a rising edge, then hresetn falls a quarter period later. The bus is driven through
  // the master's own phase functions, since the master's run would judge the cut response as a fault.
  task automatic hresetn_fall_after_address(input string what, input bit transfer, input logic [2:0] size);
    realtime edge_at, fall_at;
    logic ready_before, response_before;
    bit changed = 0;

    @(negedge hclk);
    if (transfer) begin
      u_ahb.set(0, 0, ADDRESS_ID, '0, size);
      u_ahb.drive_address(0);
    end
    @(posedge hclk);
    edge_at = $realtime;
    if (hreadyout !== 1'b1) fail($sformatf("%s: hreadyout %b at the address phase", what, hreadyout));

    #(hclk_half / 2);
    ready_before = hreadyout;
    response_before = hresp;
    hresetn = 1'b0;
    fall_at = $realtime;

    // unchanged up to the next rising edge
    while ($realtime < edge_at + 2 * hclk_half - 0.05) begin
      #0.01;
      if (!changed && (hreadyout !== ready_before || hresp !== response_before)) begin
        fail($sformatf("%s: hreadyout %b hresp %b %0.2f ns after hresetn fell, %b %b before it", what, hreadyout,
                       hresp, $realtime - fall_at, ready_before, response_before));
        changed = 1;
      end
    end
    @(negedge hclk) u_ahb.drive_idle();

    // high and low from the next rising edge
    @(posedge hclk);
    repeat (4) begin
      #0.05;
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: hreadyout %b hresp %b with hresetn low", what, hreadyout, hresp));
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("%s: hreadyout %b hresp %b with hresetn low", what, hreadyout, hresp));
      @(posedge hclk);
    end
  endtask

  // a write and then a read in the first cycle after hresetn rises
  task automatic hresetn_release_transfers(input string what);
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.set(0, 1, ADDRESS_IRQ_ENABLE, 32'hA);
    u_ahb.set(1, 0, ADDRESS_IRQ_ENABLE, '0);
    u_ahb.run(2, 1);
    if (u_ahb.result_error[0] || u_ahb.result_waits[0] == 0)
      fail($sformatf("%s: write in the first cycle after hresetn rose: ERROR %b, %0d wait states", what,
                     u_ahb.result_error[0], u_ahb.result_waits[0]));
    if (u_ahb.result_error[1] || u_ahb.result_data[1] != 32'hA)
      fail($sformatf("%s: IRQ_ENABLE reads %h after its first-cycle write of A", what, u_ahb.result_data[1]));
    irq_enable_written = 32'hA;

    hresetn = 1'b0;
    #40;
    @(negedge hclk);
    hresetn = 1'b1;
    u_ahb.set(0, 0, ADDRESS_ID, '0);
    u_ahb.set(1, 0, ADDRESS_IRQ_ENABLE, '0);
    u_ahb.run(2, 1);
    if (u_ahb.result_error[0] || u_ahb.result_data[0] != 32'h50434F4E)
      fail($sformatf("%s: read in the first cycle after hresetn rose: ERROR %b, ID %h", what, u_ahb.result_error[0],
                     u_ahb.result_data[0]));
    if (u_ahb.result_data[1] != '0) fail($sformatf("%s: IRQ_ENABLE %h after hresetn", what, u_ahb.result_data[1]));
    irq_enable_written = '0;
  endtask

  task automatic hresetn_fall_response();
    load_case("short", 1);
    reset_all();

    hresetn_fall_after_address("read of ID", 1, 3'd2);
    hresetn_release_transfers("after a read of ID");
    hresetn_fall_after_address("byte read of ID", 1, 3'd0);
    hresetn_release_transfers("after a byte read of ID");
    hresetn_fall_after_address("idle bus", 0, 3'd2);
    hresetn_release_transfers("after an idle bus");

    configure(WORKLOAD_FIRST, WORKLOAD_COUNT, WORKLOAD_TARGET);
    play_case();
    u_frl.wait_played();
    #2000;
    check_case_counts("after the hresetn falls");
    drain();
    u_dp.u_scoreboard.finish(0);
  endtask

  // apply near an mtp start
  int split_rng = 1;
  int split_phase = 0;
  int split_checked = 0;

  function automatic int split_random(input int low, input int high);
    split_rng ^= split_rng << 13;
    split_rng ^= split_rng >>> 17;
    split_rng ^= split_rng << 5;
    return low + int'({1'b0, split_rng[30:0]} % (high - low + 1));
  endfunction

  // phase 1 alternates COUNT 1 at FILL_TARGET 0 (C 1 while the FIFO holds data) with COUNT 2 at 16383
  // (C 0), and in phase 2 every MTP carries C 0 because the FIFO stays far below 16383 bytes. u_dp can
  // finish two MTPs in one pair, so the MTPs of one update are judged together.
  function automatic void judge_split(input int mtps, input int chunks, input int stuffing);
    int last = (u_dp.next_sequence + 255) % 256;
    int first = (last - mtps + 257) % 256;
    string which = mtps == 1 ? $sformatf("MTP %0d", last) : $sformatf("MTPs %0d to %0d", first, last);
    int slots = chunks + stuffing;
    int due = 0;

    if (split_phase == 1) begin
      due = 2 * mtps - slots;
      if (due < 0 || due > mtps) begin
        fail($sformatf("apply near an MTP start: %s carry %0d slots, not COUNT 1 or 2 each", which, slots));
        return;
      end
    end
    if (chunks != due)
      fail($sformatf("apply near an MTP start: %s carry C %0d and S' %0d in %0d slots, where C %0d and S' %0d are due with ALLOC and FILL_TARGET of one APPLY",
                     which, chunks, stuffing, slots, due, slots - due));
    split_checked += mtps;
  endfunction

  task automatic watch_split();
    int mtps = u_dp.mtps;
    int chunks = u_dp.chunk_slots;
    int stuffing = u_dp.stuffing_slots;
    while (split_phase != 0) begin
      @(posedge dp_tx_clk);
      if (u_dp.mtps != mtps) begin
        judge_split(u_dp.mtps - mtps, u_dp.chunk_slots - chunks, u_dp.stuffing_slots - stuffing);
        mtps = u_dp.mtps;
        chunks = u_dp.chunk_slots;
        stuffing = u_dp.stuffing_slots;
      end
    end
  endtask

  // copies are kept at least 150 ns apart, against an MTP every 108 ns, because u_dp holds an APPLY that
  // no MTP used as pending
  task automatic apply_alternating(input int applies, input int count [2], input int target [2]);
    for (int i = 0; i < applies; i++) begin
      repeat (split_random(130, 290)) @(posedge clk_core);
      configure(1, count[i % 2], target[i % 2]);
    end
  endtask

  task automatic test_apply_near_mtp_start();
    logic [31:0] fullness;
    int seed = 0;

    void'($value$plusargs("seed=%d", seed));
    split_rng = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (split_rng == 0) split_rng = 1;

    // fill the fifo, then stop the source
    load_case("workload", 0);
    reset_all();
    configure(1, 2, 16383);
    u_frl.play(0, 720);
    u_frl.wait_played();
    #2000;
    read_register(ADDRESS_FULLNESS, fullness);
    $display("[%0.3f ns] apply near an MTP start: FULLNESS %0d with the source stopped", $realtime, fullness);
    if (fullness <= 5120) fail($sformatf("apply near an MTP start: FULLNESS %0d, more than 5120 needed", fullness));
    expect_count(ADDRESS_DROP_COUNT, 0, "apply near an MTP start: DROP_COUNT");

    // the last apply of phase 1 is also right in phase 2
    split_phase = 1;
    fork
      watch_split();
    join_none
    apply_alternating(160, '{1, 2}, '{0, 16383});
    #2000;
    split_phase = 2;
    apply_alternating(80, '{63, 1}, '{16383, 16383});
    #2000;
    split_phase = 0;
    @(posedge dp_tx_clk);
    read_register(ADDRESS_FULLNESS, fullness);
    $display("[%0.3f ns] apply near an MTP start: %0d MTPs judged, FULLNESS %0d", $realtime, split_checked, fullness);
    if (split_checked < 200) fail($sformatf("apply near an MTP start: only %0d MTPs judged", split_checked));

    // drain
    configure(1, 40, 0);
    wait_delivery(20000.0);
    u_dp.u_scoreboard.finish(0);
  endtask

  task automatic directed_test(input string name);
    case (name)
      // lock loss inside a block
      "lock_loss_in_block": test_lock_loss_in_block();
      // counter copies and lane status before the frl reset
      "counter_copies_frl_late": counter_copies_late_start(0);
      "counter_copies_core_late": counter_copies_late_start(1);
      // hreadyout and hresp as hresetn falls
      "hresetn_fall_response": hresetn_fall_response();
      // apply near an mtp start
      "apply_near_mtp_start": test_apply_near_mtp_start();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
