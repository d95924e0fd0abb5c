module ahb_regs (
  input  logic        h_clk,
  input  logic        h_rst_n,
  input  logic        test_enable,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        frl_clk,
  input  logic        frl_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        rate_b,
  output logic [5:0]  alloc_first,
  output logic [5:0]  alloc_count,
  output logic [13:0] fill_target,
  input  logic [31:0] drop_count,
  input  logic [3:0]  lane_locked,
  input  logic        lanes_aligned,
  input  logic [31:0] corrected_count,
  input  logic [31:0] uncorrectable_count,
  input  logic [31:0] underflow_count,
  input  logic [15:0] fullness,
  input  logic        h_sees_core_reset,
  input  logic        h_sees_frl_reset,
  input  logic        h_sees_dp_reset,
  input  logic        h_rate_b_active
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CTRL          = 10'h001;
  localparam logic [9:0] ADDR_ALLOC         = 10'h002;
  localparam logic [9:0] ADDR_FILL_TARGET   = 10'h003;
  localparam logic [9:0] ADDR_CMD           = 10'h004;
  localparam logic [9:0] ADDR_STATUS        = 10'h005;
  localparam logic [9:0] ADDR_EVENTS        = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'h007;
  localparam logic [9:0] ADDR_DROP          = 10'h008;
  localparam logic [9:0] ADDR_CORRECTED     = 10'h009;
  localparam logic [9:0] ADDR_UNCORRECTABLE = 10'h00A;
  localparam logic [9:0] ADDR_UNDERFLOW     = 10'h00B;
  localparam logic [9:0] ADDR_FULLNESS      = 10'h00C;
  localparam logic [9:0] ADDR_REVISION      = 10'h00F;

  localparam logic [31:0] BLOCK_ID = 32'h50434F4E;

  // base-layer release 3.1, and the metal revision on top of it
  localparam logic [7:0] BASE_RELEASE   = 8'h31;
  localparam logic [3:0] METAL_REVISION = 4'd0;

  localparam int EVENT_DROP          = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_UNDERFLOW     = 2;
  localparam int EVENT_CORRECTED     = 3;

  logic        data_valid;
  logic        data_write;
  logic        data_word;
  logic [9:0]  data_addr;
  logic        error_second;
  logic        apply_wait;
  logic        apply_req;
  logic        apply_ack;
  logic        apply_ack_seen;
  logic        cmd_taken;
  logic        cmd_apply;

  logic        h_rst_n_last;
  logic        response_rst_n;
  logic        core_in_reset;
  logic        perform_ready;
  logic        cmd_write;
  logic        cmd_first;
  logic        apply_write;
  logic        size_error;
  logic        apply_error;
  logic        apply_start;
  logic        wait_error;
  logic        wait_done;
  logic        error_first;
  logic        hold;
  logic        write_enable;

  logic        rate;
  logic [5:0]  first_reg;
  logic [5:0]  count_reg;
  logic [13:0] target_reg;
  logic [3:0]  events;
  logic [3:0]  irq_enable;
  logic [3:0]  event_set;
  logic [3:0]  event_clear;
  logic [5:0]  held_first;
  logic [5:0]  held_count;
  logic [13:0] held_target;

  logic [31:0] frl_copy;
  logic        frl_update;
  logic [111:0] core_copy;
  logic        core_update;
  logic [31:0] drop_reg;
  logic [31:0] corrected_reg;
  logic [31:0] uncorrectable_reg;
  logic [31:0] underflow_reg;
  logic [3:0]  lane_locked_seen;
  logic        lanes_aligned_seen;
  logic        core_reset_done;
  logic        frl_reset_done;
  logic [31:0] read_data;

  // address phase
  // taken on every edge with hresetn high, even while h_rst_n still holds the
  // register file, so no transfer after the reset is lost
  always_ff @(posedge h_clk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_word  <= 1'b0;
      data_addr  <= '0;
    end else if (hready) begin
      data_valid <= hsel && htrans[1];
      data_write <= hwrite;
      data_word  <= (hsize == 3'd2);
      data_addr  <= haddr[11:2];
    end
  end

  // data phase
  // h_rst_n falls with hresetn between edges, so the response terms take its
  // fall only at the next edge. A CMD write waits one cycle while its data is
  // registered, so no response depends on hwdata within a cycle either.
  always_ff @(posedge h_clk) begin
    h_rst_n_last <= h_rst_n;
  end

  assign response_rst_n = h_rst_n || h_rst_n_last;

  // the port flag clears before the domain leaves reset when clk_core starts
  // late, and apply_ack is not valid until the domain has been reset
  assign core_in_reset = h_sees_core_reset || !core_reset_done;

  assign perform_ready = data_valid && response_rst_n && !error_second && !apply_wait;
  assign cmd_write     = data_write && data_word && (data_addr == ADDR_CMD);
  assign cmd_first     = perform_ready && cmd_write && !cmd_taken;
  assign apply_write   = cmd_taken && cmd_apply;
  assign size_error    = perform_ready && !data_word;
  assign apply_error   = perform_ready && apply_write && core_in_reset;
  assign apply_start   = perform_ready && apply_write && !core_in_reset;
  assign wait_error    = apply_wait && core_in_reset;
  assign wait_done     = apply_wait && !core_in_reset && apply_req && apply_ack_seen;
  assign error_first   = size_error || apply_error || wait_error;
  assign hold          = data_valid && !response_rst_n;
  assign write_enable  = perform_ready && data_write && data_word && !cmd_write;

  assign hreadyout = !(error_first || cmd_first || apply_start || (apply_wait && !wait_done) || hold);
  assign hresp     = error_first || error_second;

  always_ff @(posedge h_clk) begin
    if (!hresetn) begin
      cmd_taken <= 1'b0;
    end else begin
      cmd_taken <= cmd_first;
    end
  end

  always_ff @(posedge h_clk) begin
    if (cmd_first) begin
      cmd_apply <= hwdata[0];
    end
  end

  always_ff @(posedge h_clk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
      apply_wait   <= 1'b0;
      apply_req    <= 1'b0;
    end else begin
      error_second <= error_first;
      if (apply_start) begin
        apply_wait <= 1'b1;
        apply_req  <= !apply_ack_seen;
      end else if (wait_done || wait_error) begin
        apply_wait <= 1'b0;
        apply_req  <= 1'b0;
      end else if (apply_wait && !apply_ack_seen) begin
        apply_req <= 1'b1;
      end
    end
  end

  // values for the core, frozen at the CMD write
  always_ff @(posedge h_clk) begin
    if (apply_start) begin
      held_first  <= first_reg;
      held_count  <= count_reg;
      held_target <= target_reg;
    end
  end

  sync_bits #(.WIDTH(1)) u_apply_ack_sync (
    .clk (h_clk),
    .d   (apply_ack),
    .q   (apply_ack_seen)
  );

  ahb_regs_apply u_apply (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_async   (apply_req),
    .held_first  (held_first),
    .held_count  (held_count),
    .held_target (held_target),
    .ack         (apply_ack),
    .alloc_first (alloc_first),
    .alloc_count (alloc_count),
    .fill_target (fill_target)
  );

  // register file
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk_in      (h_clk),
    .enable      (write_enable || !h_rst_n),
    .test_enable (test_enable),
    .clk_out     (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!h_rst_n) begin
      rate       <= 1'b0;
      first_reg  <= 6'd1;
      count_reg  <= 6'd0;
      target_reg <= 14'h1000;
      irq_enable <= 4'd0;
    end else begin
      case (data_addr)
        ADDR_CTRL: begin
          rate <= hwdata[0];
        end
        ADDR_ALLOC: begin
          first_reg <= hwdata[5:0];
          count_reg <= hwdata[13:8];
        end
        ADDR_FILL_TARGET: begin
          target_reg <= hwdata[13:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= hwdata[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign rate_b = rate;

  // source domain resets
  // taken from each domain's own reset synchronizer, which its port clears at
  // once even with that clock stopped, so a domain whose registers have not
  // yet been reset shows as in reset here
  sync_bits #(.WIDTH(2)) u_source_reset_sync (
    .clk (h_clk),
    .d   ({frl_rst_n, core_rst_n}),
    .q   ({frl_reset_done, core_reset_done})
  );

  // counter copies
  ahb_regs_snapshot #(.WIDTH(32)) u_frl_snapshot (
    .src_clk        (frl_clk),
    .src_rst_n      (frl_rst_n),
    .src_data       (drop_count),
    .dst_clk        (h_clk),
    .dst_rst_n      (h_rst_n),
    .src_reset_done (frl_reset_done),
    .test_enable    (test_enable),
    .dst_data       (frl_copy),
    .dst_update     (frl_update)
  );

  ahb_regs_snapshot #(.WIDTH(112)) u_core_snapshot (
    .src_clk        (core_clk),
    .src_rst_n      (core_rst_n),
    .src_data       ({fullness, underflow_count, uncorrectable_count, corrected_count}),
    .dst_clk        (h_clk),
    .dst_rst_n      (h_rst_n),
    .src_reset_done (core_reset_done),
    .test_enable    (test_enable),
    .dst_data       (core_copy),
    .dst_update     (core_update)
  );

  assign event_set[EVENT_DROP]          = frl_update && (frl_copy != drop_reg) && (frl_copy != '0);
  assign event_set[EVENT_CORRECTED]     = core_update && (core_copy[31:0] != corrected_reg) && (core_copy[31:0] != '0);
  assign event_set[EVENT_UNCORRECTABLE] = core_update && (core_copy[63:32] != uncorrectable_reg) && (core_copy[63:32] != '0);
  assign event_set[EVENT_UNDERFLOW]     = core_update && (core_copy[95:64] != underflow_reg) && (core_copy[95:64] != '0);

  logic counters_clk;

  clock_gate u_counters_gate (
    .clk_in      (h_clk),
    .enable      (frl_update || core_update || !h_rst_n),
    .test_enable (test_enable),
    .clk_out     (counters_clk)
  );

  always_ff @(posedge counters_clk) begin
    if (!h_rst_n) begin
      drop_reg          <= '0;
      corrected_reg     <= '0;
      uncorrectable_reg <= '0;
      underflow_reg     <= '0;
    end else begin
      if (frl_update) begin
        drop_reg <= frl_copy;
      end
      if (core_update) begin
        corrected_reg     <= core_copy[31:0];
        uncorrectable_reg <= core_copy[63:32];
        underflow_reg     <= core_copy[95:64];
      end
    end
  end

  // events and interrupt
  assign event_clear = (write_enable && (data_addr == ADDR_EVENTS)) ? hwdata[3:0] : 4'd0;

  always_ff @(posedge h_clk) begin
    if (!h_rst_n) begin
      events <= 4'd0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  assign irq = |(events & irq_enable);

  // status levels
  // the lane flags are registers of frl_rx_clk, so they are shown only once
  // that domain has left reset
  sync_bits #(.WIDTH(5)) u_status_sync (
    .clk (h_clk),
    .d   ({lanes_aligned, lane_locked}),
    .q   ({lanes_aligned_seen, lane_locked_seen})
  );

  // metal revision straps
  logic [3:0] metal_revision;

  for (genvar strap_index = 0; strap_index < 4; strap_index++) begin : g_revision
    revision_strap #(
      .VALUE (METAL_REVISION[strap_index])
    ) u_strap (
      .strap (metal_revision[strap_index])
    );
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    case (data_addr)
      ADDR_ID: begin
        read_data = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_data[0] = rate;
      end
      ADDR_ALLOC: begin
        read_data[5:0]  = first_reg;
        read_data[13:8] = count_reg;
      end
      ADDR_FILL_TARGET: begin
        read_data[13:0] = target_reg;
      end
      ADDR_STATUS: begin
        read_data[0]   = h_rate_b_active;
        read_data[1]   = h_sees_core_reset;
        read_data[2]   = h_sees_frl_reset;
        read_data[3]   = h_sees_dp_reset;
        read_data[7:4] = lane_locked_seen & {4{frl_reset_done}};
        read_data[8]   = lanes_aligned_seen && frl_reset_done;
      end
      ADDR_EVENTS: begin
        read_data[3:0] = events;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[3:0] = irq_enable;
      end
      ADDR_DROP: begin
        read_data = drop_reg;
      end
      ADDR_CORRECTED: begin
        read_data = corrected_reg;
      end
      ADDR_UNCORRECTABLE: begin
        read_data = uncorrectable_reg;
      end
      ADDR_UNDERFLOW: begin
        read_data = underflow_reg;
      end
      ADDR_FULLNESS: begin
        read_data[15:0] = core_copy[111:96];
      end
      ADDR_REVISION: begin
        read_data[3:0]  = metal_revision;
        read_data[15:8] = BASE_RELEASE;
      end
      default: begin
      end
    endcase
  end

  assign hrdata = read_data;

endmodule
