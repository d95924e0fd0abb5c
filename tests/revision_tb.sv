`timescale 1ns/1ps

module revision_tb;
  localparam real CORE_PERIOD = 0.88889;
  localparam real H_PERIOD = 4.0;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_REVISION = 12'h03C;
  localparam logic [31:0] ID_VALUE = 32'h50434F4E;

  logic clk_core = 0;
  logic hclk = 0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(H_PERIOD / 2) hclk = ~hclk;

  logic core_rst_n = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;

  wire [159:0] dp_tx_data;
  wire [160:0] byp_out;
  wire [31:0] hrdata;
  wire hreadyout, hresp, irq;
  wire [15:0] scan_out;

  // only the register port and the core clock run
  cyllene_pcon dut (
    .clk_core(clk_core), .core_rst_n(core_rst_n),
    .frl_rx_clk(1'b0), .frl_rx_rst_n(1'b0), .frl_rx_valid(1'b0), .frl_rx_data(144'b0),
    .dp_tx_clk(1'b0), .dp_tx_rst_n(1'b0), .dp_tx_data(dp_tx_data),
    .pix_clk(1'b0), .byp_in(161'b0), .byp_out(byp_out),
    .hclk(hclk), .hresetn(hresetn), .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite),
    .hsize(3'd2), .hwdata(32'b0), .hready(1'b1), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'b0), .scan_out(scan_out)
  );

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    data = 'x;
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    for (int cycle = 0; hreadyout !== 1'b1 && cycle < 64; cycle++) begin
      @(negedge hclk);
    end
    if (hreadyout === 1'b1 && hresp === 1'b0) begin
      data = hrdata;
    end
  endtask

  initial begin
    #5000;
    $display("FAIL revision: the run did not end within 5 us");
    $fatal(1, "revision read failed");
  end

  initial begin
    logic [31:0] expected;
    logic [31:0] id;
    logic [31:0] revision;
    if (!$value$plusargs("revision=%h", expected)) begin
      $display("FAIL revision: no expected value given (+revision=HEX)");
      $fatal(1, "revision read failed");
    end

    repeat (4) @(posedge hclk);
    #0.3 core_rst_n = 1;
    #1.1 hresetn = 1;
    repeat (8) @(posedge hclk);

    // the ID read shows that the port answers at all
    ahb_read(ADDRESS_ID, id);
    ahb_read(ADDRESS_REVISION, revision);
    if (id !== ID_VALUE) begin
      $display("FAIL revision: ID reads %h, not %h", id, ID_VALUE);
      $fatal(1, "revision read failed");
    end else if (revision !== expected) begin
      $display("FAIL revision: REVISION reads %h, not %h (base layers %h, metal revision %0d)", revision, expected,
               revision[15:8], revision[3:0]);
      $fatal(1, "revision read failed");
    end
    $display("PASS revision: REVISION reads %h, base layers %h, metal revision %0d", revision, revision[15:8],
             revision[3:0]);
    $display("BENCH PASS");
    $finish;
  end
endmodule
