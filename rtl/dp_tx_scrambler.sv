module dp_tx_scrambler (
  input  logic        clk,
  input  logic        pair_start,
  input  logic [3:0]  header_nibble,
  output logic [39:0] mask
);

  typedef logic [22:0][22:0] state_matrix_t;

  // row j gives state bit j as a sum of the start state bits
  function automatic state_matrix_t advance_once(state_matrix_t rows);
    state_matrix_t next;
    next[0] = rows[22] ^ rows[20] ^ rows[15] ^ rows[7] ^ rows[4] ^ rows[1];
    for (int j = 1; j < 23; j++)
      next[j] = rows[j - 1];
    return next;
  endfunction

  function automatic state_matrix_t identity();
    state_matrix_t rows;
    for (int j = 0; j < 23; j++)
      rows[j] = 23'(1) << j;
    return rows;
  endfunction

  function automatic state_matrix_t advance_matrix(int steps);
    state_matrix_t rows;
    rows = identity();
    for (int step = 0; step < steps; step++)
      rows = advance_once(rows);
    return rows;
  endfunction

  // the scrambling bit of position i is state bit 22 after i steps
  function automatic logic [39:0][22:0] output_taps();
    logic [39:0][22:0] taps;
    state_matrix_t rows;
    rows = identity();
    for (int i = 0; i < 40; i++) begin
      taps[i] = rows[22];
      rows = advance_once(rows);
    end
    return taps;
  endfunction

  localparam state_matrix_t ADVANCE = advance_matrix(40);
  localparam logic [39:0][22:0] TAPS = output_taps();

  logic [22:0] state_q;
  logic [22:0] state;
  logic [22:0] state_next;
  logic [39:0] bits;

  always_comb begin
    state = pair_start ? '1 : state_q;
    for (int j = 0; j < 23; j++)
      state_next[j] = ^(state & ADVANCE[j]);
    for (int i = 0; i < 40; i++)
      bits[i] = ^(state & TAPS[i]);

    // headers are sent unscrambled
    for (int n = 0; n < 10; n++) begin
      if (header_nibble == 4'(n))
        bits[4 * n +: 4] = 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    state_q <= state_next;
    mask <= bits;
  end

endmodule
