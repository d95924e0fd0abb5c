module fill_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] arrivals,
  input  logic [10:0] departures,
  input  logic [3:0]  discard_inc,
  input  logic        nonchunk_slot,
  input  logic [12:0] words_written,
  input  logic [12:0] words_read,
  input  logic        lb_flush,
  input  logic        ib_flush,
  input  logic        hold,
  input  logic [13:0] fill_target,
  input  logic [5:0]  alloc_count,
  output logic [15:0] fullness,
  output logic [5:0]  stuff_count
);

  // byte steps of 32 A - D and 32 T - N
  logic [10:0] arrivals_last;
  logic [10:0] departures_last;
  logic [15:0] upstream_step;
  logic [15:0] downstream_step;

  // 32 x delta - d is formed as one add, with the borrow of the low five
  // bits taken as the carry into the delta
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals_last <= 11'd0;
      departures_last <= 11'd0;
      upstream_step <= 16'd0;
      downstream_step <= 16'd0;
    end else begin
      arrivals_last <= arrivals;
      departures_last <= departures;
      if (lb_flush) begin
        upstream_step <= 16'd0;
      end else begin
        upstream_step <= {arrivals + ~arrivals_last + {10'd0, discard_inc == 4'd0}, 5'd0 - {1'b0, discard_inc}};
      end
      if (ib_flush) begin
        downstream_step <= 16'd0;
      end else begin
        downstream_step <= {departures + ~departures_last + {10'd0, !nonchunk_slot}, nonchunk_slot, 4'd0};
      end
    end
  end

  // accumulated counts, rebased at each flush
  logic [15:0] upstream;
  logic [15:0] downstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream <= 16'd0;
      downstream <= 16'd0;
    end else begin
      if (lb_flush) begin
        upstream <= {words_written, 3'd0};
      end else begin
        upstream <= upstream + upstream_step;
      end
      if (ib_flush) begin
        downstream <= {words_read, 3'd0};
      end else begin
        downstream <= downstream + downstream_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fullness <= 16'd0;
    end else begin
      fullness <= upstream - downstream;
    end
  end

  // stuffing: ceil((TARGET - F) / 16) = (TARGET + 15 - F) div 16
  logic [14:0] target_rounded;
  logic [16:0] headroom;
  logic [5:0]  count_rounded;
  logic [5:0]  count_headroom;
  logic [5:0]  slots_short;
  logic        held;

  // COUNT passes the same two registers as TARGET, so that S is never capped
  // or held with the COUNT of a later APPLY than its TARGET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_rounded <= 15'd0;
      headroom <= 17'd0;
      count_rounded <= 6'd0;
      count_headroom <= 6'd0;
    end else begin
      target_rounded <= {1'b0, fill_target} + 15'd15;
      headroom <= {2'b00, target_rounded} - {1'b0, fullness};
      count_rounded <= alloc_count;
      count_headroom <= count_rounded;
    end
  end

  always_comb begin
    if (headroom[16]) begin
      slots_short = 6'd0;
    end else if ((headroom[15:10] != 6'd0) || (headroom[9:4] > count_headroom)) begin
      slots_short = count_headroom;
    end else begin
      slots_short = headroom[9:4];
    end
  end

  assign held = !rst_n || hold || lb_flush || ib_flush;

  always_ff @(posedge clk) begin
    if (held) begin
      stuff_count <= count_headroom;
    end else begin
      stuff_count <= slots_short;
    end
  end

endmodule
