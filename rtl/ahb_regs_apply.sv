module ahb_regs_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_async,
  input  logic [5:0]  held_first,
  input  logic [5:0]  held_count,
  input  logic [13:0] held_target,
  output logic        ack,
  output logic [5:0]  alloc_first,
  output logic [5:0]  alloc_count,
  output logic [13:0] fill_target
);

  logic req_seen;
  logic armed;

  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_seen)
  );

  // a request raised before a core reset is ignored until it drops, because
  // the register port answers it with ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      ack         <= 1'b0;
      alloc_first <= 6'd1;
      alloc_count <= 6'd0;
      fill_target <= 14'h1000;
    end else begin
      if (!req_seen) begin
        armed <= 1'b1;
      end
      ack <= req_seen && armed;
      if (req_seen && armed && !ack) begin
        alloc_first <= held_first;
        alloc_count <= held_count;
        fill_target <= held_target;
      end
    end
  end

endmodule
