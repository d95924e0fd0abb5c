// hreadyout comes from a flop that no reset reaches
module cyllene_pcon (clk_core, core_rst_n, dp_tx_clk, dp_tx_rst_n, frl_rx_clk, frl_rx_rst_n,
    frl_rx_valid, hclk, hready, hreadyout, hresetn, hresp, hsel, hwrite, irq, pix_clk, scan_clk,
    scan_en, test_mode, byp_in, byp_out, dp_tx_data, frl_rx_data, haddr, hrdata, hsize, htrans,
    hwdata, scan_in, scan_out);
 input clk_core;
 input core_rst_n;
 input dp_tx_clk;
 input dp_tx_rst_n;
 input frl_rx_clk;
 input frl_rx_rst_n;
 input frl_rx_valid;
 input hclk;
 input hready;
 output hreadyout;
 input hresetn;
 output hresp;
 input hsel;
 input hwrite;
 output irq;
 input pix_clk;
 input scan_clk;
 input scan_en;
 input test_mode;
 input [160:0] byp_in;
 output [160:0] byp_out;
 output [159:0] dp_tx_data;
 input [143:0] frl_rx_data;
 input [11:0] haddr;
 output [31:0] hrdata;
 input [2:0] hsize;
 input [1:0] htrans;
 input [31:0] hwdata;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire zero;
 wire state;
 wire next_state;
 TIELOx1_ASAP7_75t_L tie_zero (.L(zero));
 DFFHQNx1_ASAP7_75t_L ready_q (.CLK(hclk), .D(state), .QN(next_state));
 INVx1_ASAP7_75t_L ready_inv (.A(next_state), .Y(state));
 BUFx2_ASAP7_75t_L ready_buf (.A(state), .Y(hreadyout));
 assign hresp = zero;
 assign irq = zero;
 assign hrdata = 32'h50434f4e;
 assign dp_tx_data = 160'b0;
 assign byp_out = byp_in;
 assign scan_out = 16'b0;
endmodule
