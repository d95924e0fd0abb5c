module ahb_regs_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             src_reset_done,
  input  logic             test_enable,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             src_toggle;
  logic             src_ack_seen;
  logic [WIDTH-1:0] src_held;
  logic             dst_toggle;
  logic             dst_req_seen;
  logic             src_take;
  logic             dst_take;
  logic             data_clk;

  // source side: a new value is held each time the last one is acknowledged
  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk (src_clk),
    .d   (dst_toggle),
    .q   (src_ack_seen)
  );

  assign src_take = src_rst_n && (src_ack_seen == src_toggle);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_take) begin
      src_toggle <= !src_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_take) begin
      src_held <= src_data;
    end
  end

  // destination side: src_held is stable while the toggles differ
  // until src_reset_done shows the source reset released, src_toggle and
  // src_held may hold power-up values, so nothing is taken and dst_toggle
  // waits at the reset value of src_toggle
  sync_bits #(.WIDTH(1)) u_req_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_req_seen)
  );

  assign dst_take = src_reset_done && (dst_req_seen != dst_toggle);

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n || !src_reset_done) begin
      dst_toggle <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= dst_take;
      if (dst_take) begin
        dst_toggle <= dst_req_seen;
      end
    end
  end

  clock_gate u_data_gate (
    .clk_in      (dst_clk),
    .enable      (dst_take || !dst_rst_n),
    .test_enable (test_enable),
    .clk_out     (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= src_held;
    end
  end

endmodule
