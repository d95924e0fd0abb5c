  // lock loss inside a block

  // counter copies and lane status before the frl reset

  // hreadyout and hresp as hresetn falls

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
      // counter copies and lane status before the frl reset
      // hreadyout and hresp as hresetn falls
      // apply near an mtp start
      "apply_near_mtp_start": test_apply_near_mtp_start();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
