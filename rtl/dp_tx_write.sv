module dp_tx_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        neighbour_in_reset,

  input  logic        ack_async,
  input  logic        ack_phase_async,
  input  logic        need_async,
  input  logic        resetting_async,
  output logic        req,
  output logic        req_phase,
  output logic        flushing,

  input  logic        ib_wr_valid,
  input  logic        ib_wr_tag,
  output logic        ib_wr_ready,

  output logic        ram_wen,
  output logic [5:0]  ram_waddr,
  output logic [63:0] tags,

  output logic [10:0] write_count_gray,
  input  logic [10:0] read_count_async,
  input  logic [10:0] departure_async,
  output logic [10:0] departures
);

  function automatic logic [10:0] to_gray(logic [10:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [10:0] from_gray(logic [10:0] gray);
    logic [10:0] binary;
    for (int i = 0; i < 11; i++)
      binary[i] = ^(gray >> i);
    return binary;
  endfunction

  logic [10:0] read_count_sync;
  logic [10:0] departure_sync;
  logic [10:0] write_count_q;
  logic [10:0] write_count_next;
  logic [10:0] read_count_q;
  logic [10:0] used;
  logic        room_q;
  logic        write;

  flush_leader u_flush_leader (
    .clk                (clk),
    .rst_n              (rst_n),
    .neighbour_in_reset (neighbour_in_reset),
    .ack_async          (ack_async),
    .ack_phase_async    (ack_phase_async),
    .need_async         (need_async),
    .resetting_async    (resetting_async),
    .req                (req),
    .req_phase          (req_phase),
    .flushing           (flushing)
  );

  sync_bits #(.WIDTH(11)) u_read_count_sync (
    .clk (clk),
    .d   (read_count_async),
    .q   (read_count_sync)
  );

  sync_bits #(.WIDTH(11)) u_departure_sync (
    .clk (clk),
    .d   (departure_async),
    .q   (departure_sync)
  );

  // write pointer
  assign write = ib_wr_valid && ib_wr_ready;
  assign write_count_next = write_count_q + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      write_count_q <= '0;
      write_count_gray <= '0;
    end
    else if (write) begin
      write_count_q <= write_count_next;
      write_count_gray <= to_gray(write_count_next);
    end
  end

  // registered room flag, counting this cycle's write
  assign used = write_count_q - read_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing) begin
      read_count_q <= '0;
      room_q <= 1'b0;
      departures <= '0;
    end
    else begin
      read_count_q <= from_gray(read_count_sync);
      room_q <= write ? used < 11'd63 : used < 11'd64;
      departures <= from_gray(departure_sync);
    end
  end

  assign ib_wr_ready = room_q && !flushing;

  // tag array, read by the dp side
  always_ff @(posedge clk) begin
    if (write)
      tags[write_count_q[5:0]] <= ib_wr_tag;
  end

  assign ram_wen = write;
  assign ram_waddr = write_count_q[5:0];

endmodule
