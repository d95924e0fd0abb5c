module dp_tx (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dp_clk,
  input  logic         dp_rst_n,
  input  logic         core_sees_dp_reset,
  input  logic         dp_sees_core_reset,
  input  logic         test_enable,

  input  logic         ib_wr_valid,
  input  logic [255:0] ib_wr_data,
  input  logic         ib_wr_tag,
  output logic         ib_wr_ready,
  output logic         ib_flush,
  output logic [10:0]  departures,

  output logic [159:0] dp_tx_data
);

  logic        flush_req;
  logic        flush_ack;
  logic        flush_req_phase;
  logic        flush_ack_phase;
  logic        flush_resetting;
  logic        flush_need;
  logic [10:0] write_count_gray;
  logic [10:0] read_count_gray;
  logic [10:0] departure_gray;
  logic [63:0] tags;
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic        entry_load;
  logic        entry_clk;

  logic        scramble_start;
  logic [3:0]  scramble_header;
  logic        append;
  logic [3:0]  append_position;
  logic        clear;
  logic        frame_data;
  logic        frame_start;
  logic [3:0]  frame_header;
  logic        consume;
  logic        send_valid;
  logic        encode_start;
  logic        encode;
  logic        parity_high;
  logic        parity_low;

  dp_tx_write u_write (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .neighbour_in_reset (core_sees_dp_reset),
    .ack_async          (flush_ack),
    .ack_phase_async    (flush_ack_phase),
    .need_async         (flush_need),
    .resetting_async    (flush_resetting),
    .req                (flush_req),
    .req_phase          (flush_req_phase),
    .flushing           (ib_flush),
    .ib_wr_valid        (ib_wr_valid),
    .ib_wr_tag          (ib_wr_tag),
    .ib_wr_ready        (ib_wr_ready),
    .ram_wen            (ram_wen),
    .ram_waddr          (ram_waddr),
    .tags               (tags),
    .write_count_gray   (write_count_gray),
    .read_count_async   (read_count_gray),
    .departure_async    (departure_gray),
    .departures         (departures)
  );

  dp_tx_read u_read (
    .clk                (dp_clk),
    .rst_n              (dp_rst_n),
    .neighbour_in_reset (dp_sees_core_reset),
    .req_async          (flush_req),
    .req_phase_async    (flush_req_phase),
    .ack                (flush_ack),
    .ack_phase          (flush_ack_phase),
    .need               (flush_need),
    .resetting          (flush_resetting),
    .write_count_async  (write_count_gray),
    .read_count_gray    (read_count_gray),
    .departure_gray     (departure_gray),
    .tags               (tags),
    .ram_ren            (ram_ren),
    .ram_raddr          (ram_raddr),
    .entry_load         (entry_load),
    .scramble_start     (scramble_start),
    .scramble_header    (scramble_header),
    .append             (append),
    .append_position    (append_position),
    .clear              (clear),
    .frame_data         (frame_data),
    .frame_start        (frame_start),
    .frame_header       (frame_header),
    .consume            (consume),
    .send_valid         (send_valid),
    .encode_start       (encode_start),
    .encode             (encode),
    .parity_high        (parity_high),
    .parity_low         (parity_low)
  );

  // entry registers of all lanes, loaded as the read data arrives
  clock_gate u_entry_gate (
    .clk_in      (dp_clk),
    .enable      (entry_load),
    .test_enable (test_enable),
    .clk_out     (entry_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic [63:0] entry_data;

    interleave_ram u_ram (
      .test_enable (test_enable),
      .wclk        (core_clk),
      .wen         (ram_wen),
      .waddr       (ram_waddr),
      .wdata       (ib_wr_data[64 * n +: 64]),
      .rclk        (dp_clk),
      .ren         (ram_ren),
      .raddr       (ram_raddr),
      .rdata       (entry_data)
    );

    dp_tx_lane u_lane (
      .clk             (dp_clk),
      .rst_n           (dp_rst_n),
      .entry_clk       (entry_clk),
      .entry_data      (entry_data),
      .scramble_start  (scramble_start),
      .scramble_header (scramble_header),
      .append          (append),
      .append_position (append_position),
      .clear           (clear),
      .frame_data      (frame_data),
      .frame_start     (frame_start),
      .frame_header    (frame_header),
      .consume         (consume),
      .send_valid      (send_valid),
      .encode_start    (encode_start),
      .encode          (encode),
      .parity_high     (parity_high),
      .parity_low      (parity_low),
      .lane_data       (dp_tx_data[40 * n +: 40])
    );
  end

endmodule
