// the crossing flush checks and the flush phases' triggers and faults, which look inside the design

  flush_monitor u_flush (
    .armed                 (flush_checks_armed),
    .core_rst_port_n       (core_rst_n),
    .core_clk              (dut.core_clk),
    .core_rst_n            (dut.core_rst_sync_n),
    .frl_clk               (dut.frl_clk),
    .frl_rst_n             (dut.frl_rst_n),
    .dp_clk                (dut.dp_clk),
    .dp_rst_n              (dut.dp_rst_n),
    .lb_state              (dut.u_lane_buffer.u_leader.state),
    .lb_answer             (dut.u_lane_buffer.flush_ack && dut.u_lane_buffer.flush_ack_phase == dut.u_lane_buffer.flush_req_phase),
    .lb_request            ({dut.u_lane_buffer.flush_req_phase, dut.u_lane_buffer.flush_req}),
    .lb_completes          (dut.u_lane_buffer.u_leader.state == 2'd1 && dut.u_lane_buffer.u_leader.state_next == 2'd2),
    .lb_ack_seen           (dut.u_lane_buffer.u_leader.ack_seen),
    .lb_neighbour_in_reset (dut.u_lane_buffer.u_leader.neighbour_in_reset),
    .lb_ack                (dut.u_lane_buffer.flush_ack && dut.u_lane_buffer.flush_ack_phase == dut.u_lane_buffer.flush_req_phase),
    .lb_need               (dut.u_lane_buffer.flush_need),
    .lb_follower_flag      (dut.frl_sees_core_reset),
    .lb_req                (dut.u_lane_buffer.flush_req),
    .lb_read_clear         (dut.u_lane_buffer.u_read.clear),
    .lb_arrivals           (dut.u_lane_buffer.u_read.arrivals),
    .lb_ram_read           (dut.u_lane_buffer.u_read.ram_read),
    .lb_frl_flushing       (dut.u_lane_buffer.frl_flushing),
    .lb_frl_read_count     (dut.u_lane_buffer.u_write.read_count),
    .lb_ram_write          (dut.u_lane_buffer.ram_write),
    .ib_state              (dut.u_dp_tx.u_write.u_flush_leader.state),
    .ib_answer             (dut.u_dp_tx.flush_ack && dut.u_dp_tx.flush_ack_phase == dut.u_dp_tx.flush_req_phase),
    .ib_request            ({dut.u_dp_tx.flush_req_phase, dut.u_dp_tx.flush_req}),
    .ib_completes          (dut.u_dp_tx.u_write.u_flush_leader.state == 2'd1 && dut.u_dp_tx.u_write.u_flush_leader.state_next == 2'd2),
    .ib_ack_seen           (dut.u_dp_tx.u_write.u_flush_leader.ack_seen),
    .ib_neighbour_in_reset (dut.u_dp_tx.u_write.u_flush_leader.neighbour_in_reset),
    .ib_ack                (dut.u_dp_tx.flush_ack && dut.u_dp_tx.flush_ack_phase == dut.u_dp_tx.flush_req_phase),
    .ib_need               (dut.u_dp_tx.flush_need),
    .ib_follower_flag      (dut.dp_sees_core_reset),
    .core_root_enable      (dut.u_clock_control.enable_b),
    .ib_req                (dut.u_dp_tx.flush_req),
    .ib_flush              (dut.u_dp_tx.u_write.flushing),
    .ib_core_read_count    (dut.u_dp_tx.u_write.read_count_q),
    .ib_ram_wen            (dut.u_dp_tx.u_write.ram_wen),
    .ib_dp_flushing        (dut.u_dp_tx.u_read.flushing),
    .ib_dp_write_count     (dut.u_dp_tx.u_read.write_count_q),
    .ib_ram_ren            (dut.u_dp_tx.u_read.ram_ren)
  );

  task automatic flush_probe_wait(input bit dp_crossing, input string trigger);
    flush_trigger_found = 1;
    fork
      begin
        case (trigger)
          "req": if (dp_crossing) @(posedge dut.u_dp_tx.flush_req); else @(posedge dut.u_lane_buffer.flush_req);
          "ack": if (dp_crossing) @(posedge dut.u_dp_tx.flush_ack); else @(posedge dut.u_lane_buffer.flush_ack);
          "ack_fall": if (dp_crossing) @(negedge dut.u_dp_tx.flush_ack); else @(negedge dut.u_lane_buffer.flush_ack);
          "release":
            if (dp_crossing) wait (dut.u_dp_tx.u_write.u_flush_leader.state == 2'd2);
            else wait (dut.u_lane_buffer.u_leader.state == 2'd2);
          "run":
            if (dp_crossing) wait (dut.u_dp_tx.u_write.u_flush_leader.state == 2'd0);
            else wait (dut.u_lane_buffer.u_leader.state == 2'd0);
          default: ;
        endcase
      end
      begin
        #2000;
        flush_trigger_found = 0;
      end
    join_any
    disable fork;
    if (!flush_trigger_found) $display("[%0.3f ns] flush phase: trigger %s not seen within 2 us", $realtime, trigger);
  endtask

  // core root edges while the gap between the pulses runs
  int probe_root_edges = 0;

  task automatic flush_probe_gap(input real gap);
    probe_root_edges = 0;
    fork
      begin
        forever @(posedge dut.core_clk) probe_root_edges++;
      end
      begin
        #(gap);
      end
    join_any
    disable fork;
  endtask

  task automatic flush_probe_gate_closed();
    if (dut.u_clock_control.enable_b !== 1'b0) fail("flush phase: gate B open during the second pulse");
  endtask

  // bench-only faults, to show that each check can fail (runs/flush_after_core_reset.rst)
  task automatic flush_fault(input string fault);
    logic [10:0] value;
    #1500;
    $display("[%0.3f ns] flush phase: injecting fault %s", $realtime, fault);
    case (fault)
      // (b): a copy steps back outside a flush
      "lb_arrivals": begin
        @(negedge dut.core_clk) value = dut.u_lane_buffer.u_read.arrivals - 11'd1;
        force dut.u_lane_buffer.u_read.arrivals = value;
        @(negedge dut.core_clk) release dut.u_lane_buffer.u_read.arrivals;
      end
      "lb_read_count": begin
        @(negedge dut.frl_clk) value = dut.u_lane_buffer.u_write.read_count - 11'd1;
        force dut.u_lane_buffer.u_write.read_count = value;
        @(negedge dut.frl_clk) release dut.u_lane_buffer.u_write.read_count;
      end
      "ib_write_count": begin
        // the core side's count as the DP side receives it steps back by two
        @(negedge dut.core_clk) value = dut.u_dp_tx.u_write.write_count_q - 11'd2;
        force dut.u_dp_tx.write_count_gray = value ^ (value >> 1);
        repeat (8) @(negedge dut.core_clk);
        release dut.u_dp_tx.write_count_gray;
      end
      "ib_read_count": begin
        @(negedge dut.core_clk) value = dut.u_dp_tx.u_write.read_count_q - 11'd1;
        force dut.u_dp_tx.u_write.read_count_q = value;
        @(negedge dut.core_clk) release dut.u_dp_tx.u_write.read_count_q;
      end
      // (c): one side keeps moving data through the other side's flush
      "lb_write": begin
        // the FRL side sees neither the core reset nor the request
        force dut.frl_sees_core_reset = 1'b0;
        force dut.u_lane_buffer.u_follower.req_seen = 1'b0;
        pulse_core_reset(60.0);
        #200;
        release dut.frl_sees_core_reset;
        release dut.u_lane_buffer.u_follower.req_seen;
      end
      "lb_read": begin
        // the FRL side flushes without asking the core side
        force dut.u_lane_buffer.frl_flushing = 1'b1;
        #300;
        release dut.u_lane_buffer.frl_flushing;
      end
      "ib_write": begin
        // the DP side flushes on a need that the core side does not see
        force dut.u_dp_tx.u_write.u_flush_leader.need_seen = 1'b0;
        force dut.u_dp_tx.u_read.u_flush_follower.need = 1'b1;
        #300;
        release dut.u_dp_tx.u_read.u_flush_follower.need;
        #20;
        release dut.u_dp_tx.u_write.u_flush_leader.need_seen;
      end
      "ib_read": begin
        // the DP side does not see the request: a data pair goes on reading through the core side's flush
        force dut.u_dp_tx.u_read.req_async = 1'b0;
        force dut.u_dp_tx.u_read.neighbour_in_reset = 1'b0;
        pulse_core_reset(60.0);
        #400;
        release dut.u_dp_tx.u_read.req_async;
        release dut.u_dp_tx.u_read.neighbour_in_reset;
      end
      // the 1.0 hazard made certain: the leader sees a flush need and an acknowledge that do not exist,
      // so it makes a one-cycle request that completes at once while the follower goes on
      "lb_stale_ack": begin
        @(negedge dut.core_clk);
        force dut.u_lane_buffer.u_leader.need_seen = 1'b1;
        force dut.u_lane_buffer.u_leader.ack_seen = 1'b1;
        @(negedge dut.core_clk) release dut.u_lane_buffer.u_leader.need_seen;
        @(negedge dut.core_clk) release dut.u_lane_buffer.u_leader.ack_seen;
      end
      "ib_stale_ack": begin
        @(negedge dut.core_clk);
        force dut.u_dp_tx.u_write.u_flush_leader.need_seen = 1'b1;
        force dut.u_dp_tx.u_write.u_flush_leader.ack_seen = 1'b1;
        @(negedge dut.core_clk) release dut.u_dp_tx.u_write.u_flush_leader.need_seen;
        @(negedge dut.core_clk) release dut.u_dp_tx.u_write.u_flush_leader.ack_seen;
      end
      default: fail($sformatf("unknown fault %s", fault));
    endcase
  endtask
