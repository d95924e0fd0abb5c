`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int CYCLES = LONGEST_CHAIN + 64;
  localparam int ROOT_SLOTS = ROOT_COUNT > 0 ? ROOT_COUNT : 1;
  localparam real ROOT_STEP = SCAN_PERIOD / 2 / ROOT_SLOTS;

  logic scan_clk = 0;
  logic scan_en = 1'b1;
  logic core_rst_n = 1'b1;
  logic frl_rx_rst_n = 1'b1;
  logic dp_tx_rst_n = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [159:0] dp_tx_data;
  wire [160:0] byp_out;
  wire [31:0] hrdata;
  wire hreadyout, hresp, irq;

  // test mode, shift enabled; functional clocks and data held low, resets inactive
  cyllene_pcon dut (
    .clk_core(1'b0), .core_rst_n(core_rst_n),
    .frl_rx_clk(1'b0), .frl_rx_rst_n(frl_rx_rst_n), .frl_rx_valid(1'b0), .frl_rx_data(144'b0),
    .dp_tx_clk(1'b0), .dp_tx_rst_n(dp_tx_rst_n), .dp_tx_data(dp_tx_data),
    .pix_clk(1'b0), .byp_in(161'b0), .byp_out(byp_out),
    .hclk(1'b0), .hresetn(1'b1), .hsel(1'b0), .haddr(12'b0), .htrans(2'b0), .hwrite(1'b0),
    .hsize(3'b0), .hwdata(32'b0), .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Each root mux output is driven by its own copy of scan_clk, one step later for each root that
  // the chains reach before it, and in the second half of the run in the reverse order. Where a chain
  // passes to a later root, the flop there samples after the last flop of the earlier root has
  // launched its next bit, so the bit between them must be held by a latch that is closed while the
  // earlier root is high. Such a latch opens when that root falls and delays the bit by half a cycle,
  // so it is no shift stage, and every bit must still leave after its chain's flop count.
  logic root_clock [ROOT_SLOTS] = '{default: 1'b0};
  realtime root_delay [ROOT_SLOTS];

  for (genvar root = 0; root < ROOT_SLOTS; root++) begin : g_root
    always @(scan_clk) root_clock[root] <= #(root_delay[root]) scan_clk;
  end

  task automatic order_roots(bit reverse);
    for (int root = 0; root < ROOT_SLOTS; root++) begin
      root_delay[root] = ROOT_STEP * (reverse ? ROOT_SLOTS - 1 - root : root);
    end
  endtask

  // The shift constraints take no hold or removal check from the three reset ports, because the test
  // program holds them from the last capture through the whole shift. An edge on one of them while
  // scan_en is high, from a cycle before the first shift edge to half a cycle after the last, fails the run.
  localparam int RESET_COUNT = 3;
  localparam string RESET_NAMES [RESET_COUNT] = '{"core_rst_n", "frl_rx_rst_n", "dp_tx_rst_n"};
  wire [RESET_COUNT-1:0] resets = {dp_tx_rst_n, frl_rx_rst_n, core_rst_n};
  logic shifting = 0;
  int reset_edges [RESET_COUNT];

  for (genvar port = 0; port < RESET_COUNT; port++) begin : g_reset_held
    always @(resets[port]) begin
      assert (!(scan_en === 1'b1 && shifting)) else begin
        if (reset_edges[port] < 3) begin
          $display("%s: went to %b at %.3f ns, in shift", RESET_NAMES[port], resets[port], $realtime);
        end
        reset_edges[port]++;
      end
    end
  end

`ifdef SCAN_RESET_PULSE
  // a core reset pulse in the middle of the first pass, which the hold check must catch
  initial begin
    wait (shifting);
    repeat (CYCLES / 2) @(posedge scan_clk);
    #(SCAN_PERIOD / 4) core_rst_n = 1'b0;
    #(SCAN_PERIOD / 8) core_rst_n = 1'b1;
  end
`endif

  bit sent [CHAIN_COUNT][2 * CYCLES];
  int unsigned state [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int failed;
    int flops;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'h9E3779B9 * (chain + 1);
    end
    order_roots(0);
    `FORCE_ROOTS(root_clock)

    // resets settled a cycle ahead of the first shift edge
    #(SCAN_PERIOD / 2) shifting = 1;
    #(SCAN_PERIOD / 2);

    // A bit driven before rising edge n leaves the chain before edge n + length.
    for (int cycle = 0; cycle < 2 * CYCLES; cycle++) begin
      if (cycle == CYCLES) begin
        order_roots(1);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
    end
    shifting = 0;

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (errors[chain] != 0 || checked[chain] == 0) begin
        $display("chain %0d: %0d of %0d bits wrong after %0d shifts", chain, errors[chain],
                 checked[chain], CHAIN_LENGTH[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL scan_shift: %0d of %0d chains lost or changed bits", failed, CHAIN_COUNT);
    end
    for (int port = 0; port < RESET_COUNT; port++) begin
      if (reset_edges[port] != 0) begin
        $display("FAIL scan_shift: %s changed %0d times in shift, where the shift constraints take it as held",
                 RESET_NAMES[port], reset_edges[port]);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end else begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d latches, %0d roots %.1f ns apart in both orders, %0d shift cycles, every bit arrived after its chain's flop count, resets held",
               CHAIN_COUNT, flops, LATCH_COUNT, ROOT_COUNT, ROOT_STEP, 2 * CYCLES);
    end
    $finish;
  end
endmodule
