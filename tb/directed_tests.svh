  // lock loss inside a block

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

    // the late domains are reset at their first edges
    if (core_late) core_clock_run = 1;
    else begin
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

  // apply near an mtp start

  task automatic directed_test(input string name);
    case (name)
      // lock loss inside a block
      // counter copies and lane status before the frl reset
      "counter_copies_frl_late": counter_copies_late_start(0);
      "counter_copies_core_late": counter_copies_late_start(1);
      // hreadyout and hresp as hresetn falls
      // apply near an mtp start
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
