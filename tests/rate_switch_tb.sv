`timescale 1ns/1ps

// the core root is watched on the root mux pin, since a netlist keeps its instance names
`ifndef CORE_ROOT
`define CORE_ROOT dut.\u_clock_control/u_root_core/u_mux .Y
`endif

module rate_switch_tb;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_ALLOC = 12'h008;
  localparam logic [11:0] ADDRESS_FILL_TARGET = 12'h00C;
  localparam logic [11:0] ADDRESS_CMD = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_CORRECTED_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_UNCORRECTABLE_COUNT = 12'h028;
  localparam logic [11:0] ADDRESS_FULLNESS = 12'h030;

  localparam logic [31:0] STATUS_RATE_B_ACTIVE = 32'h001;
  localparam logic [31:0] STATUS_IN_RESET = 32'h00E;

  localparam string CASE_DIRECTORY = "tests/cases/rate_switch";
  localparam int SEGMENTS = 3;
  localparam int FIRST_SLOT = 1;
  localparam int SLOT_COUNT = 40;
  localparam int TARGET = 2048;
  localparam int DRAINED_BYTES = 64;
  localparam int HANDOVER_PERIODS = 16;
  localparam int RESTART_PERIODS = 16;
  localparam real FRL_PERIOD_A = 3.0;
  localparam real FRL_PERIOD_B = 5.988;
  localparam real DP_PERIOD_A = 2.0;
  localparam real DP_PERIOD_B = 4.0;
  localparam real H_PERIOD = 4.0;
  localparam real DELIVERY_LIMIT_NS = 20000.0;
  localparam real RESUME_LIMIT_NS = 4000.0;
  localparam real CORE_RESET_NS = 30.0;
  localparam real WATCHDOG_NS = 80000.0;

  logic clk_core = 1'b0;
  logic frl_rx_clk = 1'b0;
  logic dp_tx_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic frl_rx_rst_n = 1'b1;
  logic dp_tx_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic         frl_rx_valid;
  logic [143:0] frl_rx_data;
  logic [159:0] dp_tx_data;
  logic [160:0] byp_out;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [15:0]  scan_out;
  int           laps;

  // pix_clk stays still because the bypass takes no part in a rate change
  cyllene_pcon dut (
    .frl_rx_clk   (frl_rx_clk),
    .frl_rx_rst_n (frl_rx_rst_n),
    .frl_rx_valid (frl_rx_valid),
    .frl_rx_data  (frl_rx_data),
    .byp_in       (161'b0),
    .dp_tx_data   (dp_tx_data),
    .byp_out      (byp_out),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .dp_tx_clk    (dp_tx_clk),
    .dp_tx_rst_n  (dp_tx_rst_n),
    .pix_clk      (1'b0),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_clk     (1'b0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out)
  );

  ahb_lite_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  frl_source u_frl (
    .frl_rx_clk   (frl_rx_clk),
    .frl_rx_valid (frl_rx_valid),
    .frl_rx_data  (frl_rx_data),
    .laps         (laps)
  );

  dp_monitor u_dp (
    .dp_tx_clk   (dp_tx_clk),
    .dp_tx_rst_n (dp_tx_rst_n),
    .dp_tx_data  (dp_tx_data),
    .laps        (laps)
  );

  // clocks

  function automatic realtime half_of(input real period);
    return $rtoi(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // the grade's clk_core period, +core_period_ns=0.74074 at 1.35 GHz
  real core_period = 0.88889;
  realtime core_half;
  realtime frl_half = half_of(FRL_PERIOD_A);
  realtime dp_half = half_of(DP_PERIOD_A);

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    core_half = half_of(core_period);
    forever #(core_half) clk_core = ~clk_core;
  end
  initial forever #(frl_half) frl_rx_clk = ~frl_rx_clk;
  initial forever #(dp_half) dp_tx_clk = ~dp_tx_clk;
  initial forever #(half_of(H_PERIOD)) hclk = ~hclk;

  // the PHY clocks take the new period at their next edge, as a retrained link does
  function automatic void set_link_rate(input bit rate_b);
    frl_half = half_of(rate_b ? FRL_PERIOD_B : FRL_PERIOD_A);
    dp_half = half_of(rate_b ? DP_PERIOD_B : DP_PERIOD_A);
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] check failed: %s", $realtime, message);
  endfunction

  // core root phases
  // A high phase is exactly one pulse of gate A or of gate B. Between switches
  // every phase is the half period of the selected rate, and during a switch
  // the root may stay low for at most HANDOVER_PERIODS clk_core periods.
  wire core_root = `CORE_ROOT;
  bit root_watch = 0;
  bit root_primed = 0;
  realtime root_edge = 0;
  realtime root_half = 0;
  realtime longest_handover = 0;
  realtime root_restart = 0;
  bit root_stopped = 0;
  int root_edges = 0;
  int root_faults = 0;

  function automatic bit near(input realtime value, input realtime reference);
    return value > reference - 0.002 && value < reference + 0.002;
  endfunction

  function automatic void root_fault(string message);
    root_faults++;
    errors++;
    if (root_faults <= 8) $display("[%0.3f ns] check failed: core root: %s", $realtime, message);
  endfunction

  always @(core_root) begin
    automatic realtime phase = $realtime - root_edge;
    automatic string level = core_root === 1'b0 ? "high" : "low";
    if (root_watch) begin
      root_edges++;
      if (core_root !== 1'b0 && core_root !== 1'b1) begin
        root_fault($sformatf("%b after reset", core_root));
      end else if (root_primed) begin
        if (phase < core_half - 0.002)
          root_fault($sformatf("%s phase of %0.3f ns, shorter than half a clk_core period", level, phase));
        else if (core_root === 1'b0 && !near(phase, core_half) && !near(phase, 2 * core_half))
          root_fault($sformatf("high phase of %0.3f ns is no single pulse of either gate", phase));
        else if (root_half > 0 && !near(phase, root_half))
          root_fault($sformatf("%s phase of %0.3f ns with the rate settled at %0.3f ns", level, phase, root_half));
        if (root_half == 0 && core_root === 1'b1 && phase > longest_handover) longest_handover = phase;
      end
      root_primed = 1;
      if (root_stopped && core_root === 1'b1 && core_rst_n === 1'b1) begin
        root_stopped = 0;
        root_restart = $realtime;
      end
    end
    root_edge = $realtime;
  end

  // the monitors compare with !=, so an unknown lane bit must fail here
  int unknown_samples = 0;

  always @(negedge dp_tx_clk) begin
    if (dp_tx_rst_n === 1'b1 && root_watch && $isunknown(dp_tx_data)) begin
      unknown_samples++;
      if (unknown_samples <= 4) fail($sformatf("dp_tx_data %h", dp_tx_data));
      else errors++;
    end
  end

  // resets
  int core_resets = 0;
  int frl_resets = 0;
  int dp_resets = 0;
  int h_resets = 0;

  always @(negedge core_rst_n) core_resets++;
  always @(negedge frl_rx_rst_n) frl_resets++;
  always @(negedge dp_tx_rst_n) dp_resets++;
  always @(negedge hresetn) h_resets++;

  initial begin
    #(WATCHDOG_NS * 1ns);
    fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // register access

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_ahb.set(0, 1, address, data);
    u_ahb.run(1);
    if (u_ahb.result_error[0]) fail($sformatf("write of %h to %h got an ERROR response", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.set(0, 0, address, '0);
    u_ahb.run(1);
    if (u_ahb.result_error[0]) fail($sformatf("read of %h got an ERROR response", address));
    data = u_ahb.result_data[0];
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int cycles,
                             input string what);
    logic [31:0] value;
    int count = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      count += 2;
    end while ((value & mask) !== expected && count < cycles);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS %h after %0d hclk cycles, expected %h in %h", what, value, count, expected, mask));
  endtask

  task automatic expect_count(input logic [11:0] address, input int expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s is %0d, expected %0d", what, value, expected));
  endtask

  task automatic apply();
    u_ahb.set(0, 1, ADDRESS_CMD, 32'h1);
    u_ahb.run(1);
    if (u_ahb.result_error[0]) fail("CMD.APPLY got an ERROR response");
    else u_dp.apply_configuration(FIRST_SLOT, SLOT_COUNT);
  endtask

  task automatic set_target(input int target);
    write_register(ADDRESS_FILL_TARGET, target);
    apply();
  endtask

  // reset and rate
  bit rate_b_selected = 0;

  task automatic reset_all();
    #1;
    core_rst_n = 1'b0;
    frl_rx_rst_n = 1'b0;
    dp_tx_rst_n = 1'b0;
    hresetn = 1'b0;
    #60;
    @(negedge hclk) hresetn = 1'b1;
    @(negedge clk_core) core_rst_n = 1'b1;
    @(negedge frl_rx_clk) frl_rx_rst_n = 1'b1;
    @(negedge dp_tx_clk) dp_tx_rst_n = 1'b1;
    wait_status(STATUS_IN_RESET, '0, 64, "after reset");
  endtask

  // the switch ends once STATUS shows the new gate enabled and the hand-over
  // synchronizer of the other clock has seen it
  task automatic switch_rate(input bit rate_b);
    realtime start = $realtime;
    root_half = 0;
    longest_handover = 0;
    write_register(ADDRESS_CTRL, 32'(rate_b));
    rate_b_selected = rate_b;
    wait_status(STATUS_RATE_B_ACTIVE | STATUS_IN_RESET, rate_b ? STATUS_RATE_B_ACTIVE : '0, 64,
                $sformatf("switch to rate %s", rate_b ? "B" : "A"));
    #(20 * core_period * 1ns);
    root_half = rate_b ? 2 * core_half : core_half;
    $display("[%0.3f ns] rate %s active after %0.1f ns, core root stopped for %0.3f ns at most",
             $realtime, rate_b ? "B" : "A", $realtime - start, longest_handover);
    if (longest_handover > HANDOVER_PERIODS * core_period)
      fail($sformatf("core root stopped for %0.3f ns during the switch, more than %0d clk_core periods",
                     longest_handover, HANDOVER_PERIODS));
    set_link_rate(rate_b);
  endtask

  // core resets
  // In rate B the root may stop while the core is in reset, and every other
  // root rule holds. After the release CMD.APPLY is retried until the register
  // port takes it, as software does.
  bit core_reset_run = 0;
  int extra_core_resets = 0;

  task automatic apply_after_core_release();
    int attempts = 0;
    do begin
      u_ahb.set(0, 1, ADDRESS_CMD, 32'h1);
      u_ahb.run(1);
      attempts++;
    end while (u_ahb.result_error[0] && attempts < 32);
    if (u_ahb.result_error[0]) fail("CMD.APPLY still refused 32 attempts after a core reset");
    else u_dp.apply_configuration(FIRST_SLOT, SLOT_COUNT);
  endtask

  task automatic resume_after_core_reset(input realtime width, input string when);
    int restarts = u_dp.restarts;
    realtime released;
    realtime start;
    $display("[%0.3f ns] core reset %s, %0.1f ns long", $realtime, when, width);
    core_rst_n = 1'b0;
    extra_core_resets++;
    #(width * 1ns);
    core_rst_n = 1'b1;
    released = $realtime;
    root_stopped = 1;
    apply_after_core_release();
    wait_status(STATUS_RATE_B_ACTIVE | STATUS_IN_RESET, rate_b_selected ? STATUS_RATE_B_ACTIVE : '0, 64,
                $sformatf("core reset %s", when));
    if (root_stopped)
      fail($sformatf("core reset %s: core root still stopped %0.1f ns after release", when, $realtime - released));
    else if (root_restart - released > RESTART_PERIODS * core_period)
      fail($sformatf("core reset %s: core root restarted %0.3f ns after release, more than %0d clk_core periods",
                     when, root_restart - released, RESTART_PERIODS));
    #(20 * core_period * 1ns);
    root_half = rate_b_selected ? 2 * core_half : core_half;
    start = $realtime;
    while (u_dp.restarts == restarts && $realtime - start < RESUME_LIMIT_NS) #100;
    if (u_dp.restarts == restarts)
      fail($sformatf("core reset %s: no MTP stream restart within %0.0f ns", when, RESUME_LIMIT_NS));
    if (!root_stopped)
      $display("[%0.3f ns] core root rose %0.3f ns after the release, MTP stream restarted %0.1f ns after it", $realtime,
               root_restart - released, $realtime - released);
  endtask

  task automatic core_reset(input bit after_rise, input realtime delay, input realtime width);
    if (rate_b_selected) root_half = 0;
    u_dp.core_reset();
    if (after_rise) @(posedge core_root);
    else @(negedge core_root);
    #(delay * 1ns);
    resume_after_core_reset(width, $sformatf("in rate %s %0.2f ns after a %s root edge", rate_b_selected ? "B" : "A",
                                             delay, after_rise ? "rising" : "falling"));
  endtask

  // the reset falls while the gates hand over
  task automatic switch_rate_through_core_reset(input bit rate_b, input realtime delay);
    root_half = 0;
    u_dp.core_reset();
    write_register(ADDRESS_CTRL, 32'(rate_b));
    rate_b_selected = rate_b;
    #(delay * 1ns);
    resume_after_core_reset(CORE_RESET_NS, $sformatf("%0.1f ns after CTRL.RATE was written for rate %s", delay,
                                                     rate_b ? "B" : "A"));
    set_link_rate(rate_b);
  endtask

  // segments

  logic [31:0] bounds [4 * SEGMENTS];

  // Drained means that every chunk word of the segment has left on the DP
  // lanes and FULLNESS is below 64 bytes. The entries of an unfinished block
  // index would stay in FULLNESS at 32 bytes each until the next stream
  // completes that block, so every segment ends on a block index boundary.
  task automatic drain(input int segment);
    int first_words = segment > 0 ? 2 * int'(bounds[4 * segment - 2]) : 0;
    int first_chunk = segment > 0 ? int'(bounds[4 * segment - 1]) : 0;
    int end_words = 2 * int'(bounds[4 * segment + 2]);
    realtime start = $realtime;
    logic [31:0] fullness;
    bit drained;
    set_target(0);
    while (u_dp.u_scoreboard.position < end_words && $realtime - start < DELIVERY_LIMIT_NS) #200;
    if (u_dp.u_scoreboard.position != end_words)
      fail($sformatf("segment %0d: %0d chunk words delivered, %0d expected", segment + 1,
                     u_dp.u_scoreboard.position, end_words));
    do begin
      read_register(ADDRESS_FULLNESS, fullness);
      drained = !$isunknown(fullness) && fullness < DRAINED_BYTES;
      if (!drained) #200;
    end while (!drained && $realtime - start < DELIVERY_LIMIT_NS);
    if (!drained)
      fail($sformatf("segment %0d: FULLNESS %0d after %0.0f ns of drain", segment + 1, fullness,
                     $realtime - start));
    $display("[%0.3f ns] segment %0d drained in %0.1f ns: chunks %0d to %0d in words %0d to %0d, FULLNESS %0d",
             $realtime, segment + 1, $realtime - start, first_chunk, int'(bounds[4 * segment + 3]) - 1,
             first_words, end_words - 1, fullness);
  endtask

  task automatic run_segment(input int segment, input bit rate_b);
    int first_line = int'(bounds[4 * segment]);
    int end_line = int'(bounds[4 * segment + 1]);
    realtime start = $realtime;
    wait_status(STATUS_RATE_B_ACTIVE | STATUS_IN_RESET, rate_b ? STATUS_RATE_B_ACTIVE : '0, 8,
                $sformatf("segment %0d", segment + 1));
    u_frl.play(first_line, end_line);
    u_frl.wait_played();
    $display("[%0.3f ns] segment %0d in rate %s: %0d FRL lines in %0.1f ns", $realtime, segment + 1,
             rate_b ? "B" : "A", end_line - first_line, $realtime - start);
    drain(segment);
    wait_status(STATUS_RATE_B_ACTIVE | STATUS_IN_RESET, rate_b ? STATUS_RATE_B_ACTIVE : '0, 8,
                $sformatf("segment %0d drained", segment + 1));
  endtask

  task automatic finish_run();
    int total;
    string name = core_reset_run ? "rate_switch_reset" : "rate_switch";
    u_dp.finish();
    u_dp.u_scoreboard.finish(0);
    if (core_resets != 1 + extra_core_resets || frl_resets != 1 || dp_resets != 1 || h_resets != 1)
      fail($sformatf("resets applied: core %0d, FRL %0d, DP %0d, hclk %0d, expected %0d, 1, 1 and 1",
                     core_resets, frl_resets, dp_resets, h_resets, 1 + extra_core_resets));
    if (u_dp.restarts != 1 + extra_core_resets)
      fail($sformatf("%0d MTP stream restarts, expected one after each of %0d resets", u_dp.restarts,
                     1 + extra_core_resets));
    if (root_edges == 0) fail("core root never seen");
    total = errors + u_ahb.errors + u_dp.errors + u_dp.u_scoreboard.errors + u_frl.errors;
    $display("core root: %0d edges watched, %0d faults", root_edges, root_faults);
    if (total != 0) begin
      $display("FAIL %s: %0d checks failed", name, total);
      $fatal(1, "rate switch failed");
    end else if (core_reset_run) begin
      $display("PASS %s: %0d core resets in rate A and B, %0d chunks in %0d words delivered once and in order, %0d data pairs with zero syndromes",
               name, extra_core_resets, u_dp.u_scoreboard.chunks, u_dp.u_scoreboard.position, u_dp.data_pairs);
    end else begin
      $display("PASS %s: A to B to A without reset, %0d chunks in %0d words delivered once and in order, %0d data pairs with zero syndromes",
               name, u_dp.u_scoreboard.chunks, u_dp.u_scoreboard.position, u_dp.data_pairs);
    end
    $finish;
  endtask

  initial begin
    core_reset_run = $test$plusargs("core_resets");
    u_frl.load(CASE_DIRECTORY);
    u_dp.u_scoreboard.load(CASE_DIRECTORY);
    u_dp.u_scoreboard.start(1);
    $readmemh({CASE_DIRECTORY, "/segments.hex"}, bounds);
    if ($isunknown(bounds[4 * SEGMENTS - 2]) || bounds[4 * SEGMENTS - 2] != u_dp.u_scoreboard.meta[1])
      fail("segments.hex does not end at the last line of chunks.hex");

    reset_all();
    root_half = core_half;
    root_watch = 1;
    write_register(ADDRESS_ALLOC, (SLOT_COUNT << 8) | FIRST_SLOT);
    set_target(TARGET);
    run_segment(0, 0);

    if (core_reset_run) begin
      // each root edge and phase, and a pulse shorter than a clk_core period
      switch_rate_through_core_reset(1, 6.0);
      core_reset(0, 0.02, CORE_RESET_NS);
      core_reset(0, 0.2, CORE_RESET_NS + 0.3);
      core_reset(0, 0.6, CORE_RESET_NS + 0.6);
      core_reset(1, 0.02, CORE_RESET_NS + 0.9);
      core_reset(1, 0.5, CORE_RESET_NS + 1.2);
      core_reset(0, 0.3, 0.5);
      set_target(TARGET);
      run_segment(1, 1);

      switch_rate_through_core_reset(0, 3.0);
      core_reset(0, 0.02, CORE_RESET_NS);
      core_reset(0, 0.2, CORE_RESET_NS + 0.3);
      core_reset(1, 0.02, CORE_RESET_NS + 0.6);
      core_reset(1, 0.3, CORE_RESET_NS + 0.9);
      core_reset(1, 0.1, 1.5);
      set_target(TARGET);
      run_segment(2, 0);
    end else begin
      switch_rate(1);
      set_target(TARGET);
      run_segment(1, 1);

      switch_rate(0);
      set_target(TARGET);
      run_segment(2, 0);
    end

    expect_count(ADDRESS_DROP_COUNT, 0, "DROP_COUNT");
    expect_count(ADDRESS_CORRECTED_COUNT, 0, "CORRECTED_COUNT");
    expect_count(ADDRESS_UNCORRECTABLE_COUNT, 0, "UNCORRECTABLE_COUNT");
    finish_run();
  end
endmodule
