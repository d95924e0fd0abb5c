module dp_tx_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        entry_clk,
  input  logic [63:0] entry_data,

  input  logic        scramble_start,
  input  logic [3:0]  scramble_header,
  input  logic        append,
  input  logic [3:0]  append_position,
  input  logic        clear,

  input  logic        frame_data,
  input  logic        frame_start,
  input  logic [3:0]  frame_header,
  input  logic        consume,

  input  logic        send_valid,
  input  logic        encode_start,
  input  logic        encode,
  input  logic        parity_high,
  input  logic        parity_low,

  output logic [39:0] lane_data
);

  logic [63:0]  entry_q;
  logic [103:0] bits_q;
  logic [103:0] remaining;
  logic [103:0] appended;
  logic [39:0]  mask_q;
  logic [39:0]  payload;
  logic [39:0]  framed;
  logic [3:0]   header_value;
  logic [39:0]  word_q;
  logic [3:0][9:0] parity_even;
  logic [3:0][9:0] parity_odd;

  always_ff @(posedge entry_clk) begin
    entry_q <= entry_data;
  end

  dp_tx_scrambler u_scrambler (
    .clk           (clk),
    .pair_start    (scramble_start),
    .header_nibble (scramble_header),
    .mask          (mask_q)
  );

  // payload bit buffer
  always_comb begin
    remaining = bits_q;
    if (consume && frame_header != 4'hF)
      remaining = bits_q >> 36;
    else if (consume)
      remaining = bits_q >> 40;
    appended = '0;
    if (append)
      appended = {40'h0, entry_q} << {append_position, 2'b00};
  end

  always_ff @(posedge clk) begin
    if (clear)
      bits_q <= '0;
    else
      bits_q <= remaining | appended;
  end

  // framing and scrambling
  always_comb begin
    payload = frame_data ? bits_q[39:0] : 40'h0;
    if (frame_data)
      header_value = frame_start ? 4'h3 : 4'h5;
    else
      header_value = frame_start ? 4'hC : 4'hA;

    framed = payload;
    for (int n = 1; n < 10; n++) begin
      if (frame_header < 4'(n))
        framed[4 * n +: 4] = payload[4 * n - 4 +: 4];
    end
    for (int n = 0; n < 10; n++) begin
      if (frame_header == 4'(n))
        framed[4 * n +: 4] = header_value;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= framed ^ mask_q;
  end

  // even symbols form codeword 0, odd symbols codeword 1
  dp_tx_rs_encoder u_encoder_even (
    .clk           (clk),
    .start         (encode_start),
    .absorb        (encode),
    .symbol_first  (word_q[9:0]),
    .symbol_second (word_q[29:20]),
    .parity        (parity_even)
  );

  dp_tx_rs_encoder u_encoder_odd (
    .clk           (clk),
    .start         (encode_start),
    .absorb        (encode),
    .symbol_first  (word_q[19:10]),
    .symbol_second (word_q[39:30]),
    .parity        (parity_odd)
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || !send_valid)
      lane_data <= '0;
    else if (parity_high)
      lane_data <= {parity_odd[2], parity_even[2], parity_odd[3], parity_even[3]};
    else if (parity_low)
      lane_data <= {parity_odd[0], parity_even[0], parity_odd[1], parity_even[1]};
    else
      lane_data <= word_q;
  end

endmodule
