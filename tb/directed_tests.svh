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

  task automatic directed_test(input string name);
    case (name)
      // lock loss inside a block
      // counter copies and lane status before the frl reset
      "counter_copies_frl_late": counter_copies_late_start(0);
      "counter_copies_core_late": counter_copies_late_start(1);
      // hreadyout and hresp as hresetn falls
      "hresetn_fall_response": hresetn_fall_response();
      // apply near an mtp start
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
