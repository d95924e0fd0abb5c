`timescale 1ns/1ps

module xprop_tb #(
  parameter bit LATE_PHY = 1'b0
);
  localparam real CORE_PERIOD = 0.88889;
  localparam real FRL_PERIOD = 3.0;
  localparam real DP_PERIOD = 2.0;
  localparam real PIX_PERIOD = 1.6835;
  localparam real H_PERIOD = 4.0;
  localparam logic [31:0] ID_VALUE = 32'h50434F4E;

  logic clk_core = 0;
  logic frl_rx_clk = 0;
  logic dp_tx_clk = 0;
  logic pix_clk = 0;
  logic hclk = 0;
  // with LATE_PHY the FRL and DP clocks start only after the core reset ends
  bit phy_clocks = !LATE_PHY;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FRL_PERIOD / 2) frl_rx_clk = phy_clocks && !frl_rx_clk;
  always #(DP_PERIOD / 2) dp_tx_clk = phy_clocks && !dp_tx_clk;
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(H_PERIOD / 2) hclk = ~hclk;

  // the resets fall just after time 0, so that asynchronous resets see an edge
  logic core_rst_n = 1;
  logic frl_rx_rst_n = 1;
  logic dp_tx_rst_n = 1;
  logic hresetn = 1;
  initial #0.1 {core_rst_n, frl_rx_rst_n, dp_tx_rst_n, hresetn} = '0;

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'd2;
  logic [160:0] byp_in = '0;

  wire [159:0] dp_tx_data;
  wire [160:0] byp_out;
  wire [31:0] hrdata;
  wire hreadyout, hresp, irq;
  wire [15:0] scan_out;

  // func_A: functional clocks and resets, scan off
  cyllene_pcon dut (
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .frl_rx_clk(frl_rx_clk), .frl_rx_rst_n(frl_rx_rst_n), .frl_rx_valid(1'b0), .frl_rx_data(144'b0),
    .dp_tx_clk(dp_tx_clk), .dp_tx_rst_n(dp_tx_rst_n), .dp_tx_data(dp_tx_data),
    .pix_clk(pix_clk), .byp_in(byp_in), .byp_out(byp_out),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(hsize), .hwdata(32'b0), .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out(scan_out)
  );

  bit checking = 0;
  int errors [string];
  int samples = 0;
  int reads = 0;

  task automatic fail(string output_name, string message);
    if (!errors.exists(output_name)) begin
      errors[output_name] = 0;
    end
    if (errors[output_name] < 3) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
    errors[output_name]++;
  endtask

  // the bypass changes every cycle, so a stuck or unknown stage shows
  always @(negedge pix_clk) begin
    byp_in <= {byp_in[159:0], ~byp_in[160]};
  end

  // port registers of the register port, sampled mid-cycle
  int h_reset_edges = 0;
  always @(posedge hclk) begin
    h_reset_edges <= hresetn ? 0 : h_reset_edges + 1;
  end
  always @(negedge hclk) begin
    if (checking) begin
      samples++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail("register port", $sformatf("hreadyout %b, hresp %b, irq %b", hreadyout, hresp, irq));
      end
      if (h_reset_edges > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("register port", $sformatf("in register port reset: hreadyout %b, hresp %b", hreadyout, hresp));
      end
    end
  end

  // DP lanes: zero in reset, then known, and the first pair after reset idle
  int dp_reset_edges = 0;
  int dp_cycles_after_reset = -1;
  always @(posedge dp_tx_clk) begin
    dp_reset_edges <= dp_tx_rst_n ? 0 : dp_reset_edges + 1;
  end
  always @(negedge dp_tx_clk) begin
    if (checking) begin
      if (dp_reset_edges >= 2) begin
        if (dp_tx_data !== '0) begin
          fail("dp_tx_data", $sformatf("dp_tx_data %h in DP reset", dp_tx_data));
        end
        dp_cycles_after_reset = 0;
      end else if ($isunknown(dp_tx_data)) begin
        fail("dp_tx_data", $sformatf("dp_tx_data %h", dp_tx_data));
      end else if (dp_cycles_after_reset >= 0) begin
        dp_cycles_after_reset++;
        if (dp_tx_data != '0) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (dp_tx_data[40 * lane +: 4] != 4'hC) begin
              fail("dp_tx_data", $sformatf("lane %0d starts with sync header %h, not an idle pair", lane,
                             dp_tx_data[40 * lane +: 4]));
            end
          end
          dp_cycles_after_reset = -1;
        end else if (dp_cycles_after_reset > 20) begin
          fail("dp_tx_data", "no pair within 20 cycles of the end of DP reset");
          dp_cycles_after_reset = -1;
        end
      end
    end
  end

  always @(negedge pix_clk) begin
    if (checking && $isunknown(byp_out)) begin
      fail("byp_out", $sformatf("byp_out %h", byp_out));
    end
  end

  // hreadyout high within 64 cycles, or a failure
  task automatic wait_ready(string phase, logic [11:0] address, output bit ready);
    ready = 1;
    for (int cycle = 0; hreadyout !== 1'b1; cycle++) begin
      if (cycle == 64) begin
        fail("register port", $sformatf("hreadyout %b for 64 cycles %s a read of %h", hreadyout, phase, address));
        ready = 0;
        return;
      end
      @(negedge hclk);
    end
  endtask

  // one read with the address phase driven mid-cycle
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit ready;
    data = 'x;
    @(negedge hclk);
    wait_ready("before", address, ready);
    if (!ready) return;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 0;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    wait_ready("in the data phase of", address, ready);
    if (!ready) return;
    data = hrdata;
    reads++;
    if ($isunknown(hrdata) || hresp !== 1'b0) begin
      fail("hrdata", $sformatf("read of %h: hrdata %h, hresp %b", address, hrdata, hresp));
    end
  endtask

  task automatic read_registers(string after);
    logic [31:0] data;
    ahb_read(12'h000, data);
    if (data !== ID_VALUE) begin
      fail("hrdata", $sformatf("ID after %s reads %h, not %h", after, data, ID_VALUE));
    end
    ahb_read(12'h014, data);
    ahb_read(12'h030, data);
  endtask

  task automatic pulse_reset(string name, ref logic reset_n, input real period);
    #(period * 3.3) reset_n = 0;
    #(period * 10.6) reset_n = 1;
    repeat (40) @(posedge hclk);
    read_registers(name);
  endtask

  initial begin
    #20000;
    $display("FAIL xprop: the run did not end within 20 us");
    $fatal(1, "four-state run after reset failed");
  end

  initial begin
    // every reset from power-up, then released out of step with the clocks
    repeat (8) @(posedge hclk);
    #0.3 checking = 1;
    #0.7 frl_rx_rst_n = 1;
    #2.9 dp_tx_rst_n = 1;
    #1.3 core_rst_n = 1;
    #3.1 hresetn = 1;
    #20.0 phy_clocks = 1;
    repeat (60) @(posedge hclk);
    read_registers("power-up");

    // each reset alone, with the others running
    pulse_reset("core_rst_n", core_rst_n, CORE_PERIOD);
    pulse_reset("frl_rx_rst_n", frl_rx_rst_n, FRL_PERIOD);
    pulse_reset("dp_tx_rst_n", dp_tx_rst_n, DP_PERIOD);
    pulse_reset("hresetn", hresetn, H_PERIOD);

    if (reads != 15 || samples == 0) begin
      fail("bench", $sformatf("%0d reads and %0d samples of the register port", reads, samples));
    end
    if (errors.num() != 0) begin
      string summary;
      int total;
      summary = "";
      total = 0;
      foreach (errors[name]) begin
        summary = {summary, (summary == "") ? "" : ", ", $sformatf("%s %0d", name, errors[name])};
        total += errors[name];
      end
      $display("FAIL xprop: %0d unknown or wrong samples after reset (%s)", total, summary);
      $fatal(1, "four-state run after reset failed");
    end else begin
      $display("PASS xprop: no output unknown after each of 5 resets, %0d register port samples, %0d reads, ID %h",
               samples, reads, ID_VALUE);
    end
    $finish;
  end
endmodule

module xprop_late_phy_tb;
  xprop_tb #(.LATE_PHY(1'b1)) u_bench ();
endmodule
