module cyllene_pcon #(
  parameter int RS_SYMBOLS_PER_CYCLE = 7
) (
  input  logic         frl_rx_clk,
  input  logic         frl_rx_rst_n,
  input  logic         frl_rx_valid,
  input  logic [143:0] frl_rx_data,
  input  logic [160:0] byp_in,
  output logic [159:0] dp_tx_data,
  output logic [160:0] byp_out,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         dp_tx_clk,
  input  logic         dp_tx_rst_n,
  input  logic         pix_clk,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic core_clk;
  logic frl_clk;
  logic dp_clk;
  logic pix_clk_root;
  logic h_clk;
  logic core_rst_sync_n;
  logic frl_rst_n;
  logic dp_rst_n;
  logic h_rst_n;
  logic core_sees_frl_reset;
  logic core_sees_dp_reset;
  logic frl_sees_core_reset;
  logic dp_sees_core_reset;
  logic h_sees_core_reset;
  logic h_sees_frl_reset;
  logic h_sees_dp_reset;
  logic h_rate_b_active;
  logic rate_b;

  // FRL receive and lane buffer
  logic         lb_open;
  logic         lb_room;
  logic         lb_wr_valid;
  logic         lb_wr_withdraw;
  logic [255:0] lb_wr_data;
  logic [3:0]   lane_locked;
  logic         lanes_aligned;
  logic [31:0]  drop_count;
  logic         lb_valid;
  logic [63:0]  lb_data;
  logic [1:0]   lb_lane;
  logic         lb_first;
  logic         lb_last;
  logic         lb_ready;
  logic         lb_flush;
  logic [10:0]  arrivals;

  // decoder and extractor
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic [1:0]   dec_lane;
  logic         dec_first;
  logic         dec_last;
  logic         dec_uncorrectable;
  logic         dec_ready;
  logic [31:0]  corrected_count;
  logic [31:0]  uncorrectable_count;
  logic         cf_wr_valid;
  logic [63:0]  cf_wr_data;
  logic         cf_wr_ready;
  logic [3:0]   discard_inc;

  // chunk FIFO, fill control and packer
  logic         cf_rd_slot;
  logic         cf_rd_valid;
  logic [127:0] cf_rd_data;
  logic [10:0]  cf_words;
  logic [12:0]  words_written;
  logic [12:0]  words_read;
  logic [15:0]  fullness;
  logic [5:0]   stuff_count;
  logic         nonchunk_slot;
  logic [31:0]  underflow_count;
  logic [5:0]   alloc_first;
  logic [5:0]   alloc_count;
  logic [13:0]  fill_target;

  // DP transmit
  logic         ib_wr_valid;
  logic [255:0] ib_wr_data;
  logic         ib_wr_tag;
  logic         ib_wr_ready;
  logic         ib_flush;
  logic [10:0]  departures;

  clock_control u_clock_control (
    .clk_core            (clk_core),
    .frl_rx_clk          (frl_rx_clk),
    .dp_tx_clk           (dp_tx_clk),
    .pix_clk             (pix_clk),
    .hclk                (hclk),
    .scan_clk            (scan_clk),
    .test_mode           (test_mode),
    .core_rst_n_in       (core_rst_n),
    .frl_rx_rst_n        (frl_rx_rst_n),
    .dp_tx_rst_n         (dp_tx_rst_n),
    .hresetn             (hresetn),
    .rate_b              (rate_b),
    .core_clk            (core_clk),
    .frl_clk             (frl_clk),
    .dp_clk              (dp_clk),
    .pix_clk_root        (pix_clk_root),
    .h_clk               (h_clk),
    .core_rst_n          (core_rst_sync_n),
    .frl_rst_n           (frl_rst_n),
    .dp_rst_n            (dp_rst_n),
    .h_rst_n             (h_rst_n),
    .core_sees_frl_reset (core_sees_frl_reset),
    .core_sees_dp_reset  (core_sees_dp_reset),
    .frl_sees_core_reset (frl_sees_core_reset),
    .dp_sees_core_reset  (dp_sees_core_reset),
    .h_sees_core_reset   (h_sees_core_reset),
    .h_sees_frl_reset    (h_sees_frl_reset),
    .h_sees_dp_reset     (h_sees_dp_reset),
    .h_rate_b_active     (h_rate_b_active)
  );

  frl_rx u_frl_rx (
    .clk                 (frl_clk),
    .rst_n               (frl_rst_n),
    .test_enable         (scan_en),
    .frl_sees_core_reset (frl_sees_core_reset),
    .frl_rx_valid        (frl_rx_valid),
    .frl_rx_data         (frl_rx_data),
    .lb_open             (lb_open),
    .lb_room             (lb_room),
    .lb_wr_valid         (lb_wr_valid),
    .lb_wr_withdraw      (lb_wr_withdraw),
    .lb_wr_data          (lb_wr_data),
    .lane_locked         (lane_locked),
    .lanes_aligned       (lanes_aligned),
    .drop_count          (drop_count)
  );

  lane_buffer u_lane_buffer (
    .frl_clk             (frl_clk),
    .frl_rst_n           (frl_rst_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .test_enable         (scan_en),
    .frl_sees_core_reset (frl_sees_core_reset),
    .core_sees_frl_reset (core_sees_frl_reset),
    .lb_wr_valid         (lb_wr_valid),
    .lb_wr_withdraw      (lb_wr_withdraw),
    .lb_wr_data          (lb_wr_data),
    .lb_open             (lb_open),
    .lb_room             (lb_room),
    .lb_valid            (lb_valid),
    .lb_data             (lb_data),
    .lb_lane             (lb_lane),
    .lb_first            (lb_first),
    .lb_last             (lb_last),
    .lb_ready            (lb_ready),
    .lb_flush            (lb_flush),
    .arrivals            (arrivals)
  );

  rs_decoder #(
    .P (RS_SYMBOLS_PER_CYCLE)
  ) u_rs_decoder (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_enable         (scan_en),
    .flush               (lb_flush),
    .lb_valid            (lb_valid),
    .lb_data             (lb_data),
    .lb_lane             (lb_lane),
    .lb_first            (lb_first),
    .lb_last             (lb_last),
    .lb_ready            (lb_ready),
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

  chunk_extractor u_chunk_extractor (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_enable         (scan_en),
    .flush               (lb_flush),
    .dec_valid           (dec_valid),
    .dec_data            (dec_data),
    .dec_lane            (dec_lane),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_ready           (dec_ready),
    .cf_wr_valid         (cf_wr_valid),
    .cf_wr_data          (cf_wr_data),
    .cf_wr_ready         (cf_wr_ready),
    .discard_inc         (discard_inc)
  );

  chunk_fifo u_chunk_fifo (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .test_enable         (scan_en),
    .cf_wr_valid         (cf_wr_valid),
    .cf_wr_data          (cf_wr_data),
    .cf_wr_ready         (cf_wr_ready),
    .cf_rd_slot          (cf_rd_slot),
    .cf_rd_valid         (cf_rd_valid),
    .cf_rd_data          (cf_rd_data),
    .cf_words            (cf_words),
    .words_written       (words_written),
    .words_read          (words_read)
  );

  fill_control u_fill_control (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .arrivals            (arrivals),
    .departures          (departures),
    .discard_inc         (discard_inc),
    .nonchunk_slot       (nonchunk_slot),
    .words_written       (words_written),
    .words_read          (words_read),
    .lb_flush            (lb_flush),
    .ib_flush            (ib_flush),
    .hold                (core_sees_frl_reset || core_sees_dp_reset),
    .fill_target         (fill_target),
    .alloc_count         (alloc_count),
    .fullness            (fullness),
    .stuff_count         (stuff_count)
  );

  mtp_packer u_mtp_packer (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .flush               (ib_flush),
    .test_enable         (scan_en),
    .alloc_first         (alloc_first),
    .alloc_count         (alloc_count),
    .stuff_count         (stuff_count),
    .cf_words            (cf_words),
    .cf_rd_slot          (cf_rd_slot),
    .cf_rd_valid         (cf_rd_valid),
    .cf_rd_data          (cf_rd_data),
    .ib_wr_valid         (ib_wr_valid),
    .ib_wr_data          (ib_wr_data),
    .ib_wr_tag           (ib_wr_tag),
    .ib_wr_ready         (ib_wr_ready),
    .nonchunk_slot       (nonchunk_slot),
    .underflow_count     (underflow_count)
  );

  dp_tx u_dp_tx (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .dp_clk              (dp_clk),
    .dp_rst_n            (dp_rst_n),
    .core_sees_dp_reset  (core_sees_dp_reset),
    .dp_sees_core_reset  (dp_sees_core_reset),
    .test_enable         (scan_en),
    .ib_wr_valid         (ib_wr_valid),
    .ib_wr_data          (ib_wr_data),
    .ib_wr_tag           (ib_wr_tag),
    .ib_wr_ready         (ib_wr_ready),
    .ib_flush            (ib_flush),
    .departures          (departures),
    .dp_tx_data          (dp_tx_data)
  );

  bypass_pipe u_bypass_pipe (
    .clk                 (pix_clk_root),
    .byp_in              (byp_in),
    .byp_out             (byp_out)
  );

  ahb_regs u_ahb_regs (
    .h_clk               (h_clk),
    .h_rst_n             (h_rst_n),
    .test_enable         (scan_en),
    .hresetn             (hresetn),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .frl_clk             (frl_clk),
    .frl_rst_n           (frl_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .irq                 (irq),
    .rate_b              (rate_b),
    .alloc_first         (alloc_first),
    .alloc_count         (alloc_count),
    .fill_target         (fill_target),
    .drop_count          (drop_count),
    .lane_locked         (lane_locked),
    .lanes_aligned       (lanes_aligned),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .underflow_count     (underflow_count),
    .fullness            (fullness),
    .h_sees_core_reset   (h_sees_core_reset),
    .h_sees_frl_reset    (h_sees_frl_reset),
    .h_sees_dp_reset     (h_sees_dp_reset),
    .h_rate_b_active     (h_rate_b_active)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
