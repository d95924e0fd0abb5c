// decoder
bind rs_decoder_input load_share_probe #(.NAME("decoder input group"), .WIDTH(8 * P + 4)) u_load_share (
  .clk (clk), .enable (g_gearbox.produce), .care (1'b1),
  .state ({group_data, group_first, group_last, group_lane})
);

bind rs_decoder_input load_share_probe #(.NAME("decoder input gearbox"), .WIDTH(8 * P + 56)) u_load_share_gearbox (
  .clk (clk), .enable (g_gearbox.produce || accept), .care (1'b1), .state (g_gearbox.held)
);

bind rs_decoder_syndrome load_share_probe #(.NAME("decoder syndrome"), .WIDTH(34)) u_load_share (
  .clk (clk), .enable (update), .care (1'b1),
  .state ({syndrome, syndrome_lane})
);

bind rs_decoder_ribm load_share_probe #(.NAME("decoder ribm"), .WIDTH(142)) u_load_share (
  .clk (clk), .enable (load || busy), .care (1'b1),
  .state ({delta, theta, gamma, k, first_syndromes, lane})
);

bind rs_decoder_chien load_share_probe #(.NAME("decoder chien"), .WIDTH(85 + P)) u_load_share (
  .clk (clk), .enable (start || active || found_valid), .care (1'b1),
  .state ({constant_term, linear_term, square_term, position,
           found_first, found_last, found_group, found, found_position,
           root_count, have_a, root_a_group, root_a_lane, root_a_position,
           root_b_group, root_b_lane, root_b_position})
);

bind rs_decoder_forney load_share_probe #(.NAME("decoder forney"), .WIDTH(66)) u_load_share (
  .clk (clk), .enable (step[1] || step[8] || step[9]), .care (1'b1),
  .state ({lambda_0, lambda_1, syndrome_0, syndrome_1, length, overflow, block_lane,
           quotient, scale, offset, held_length, held_overflow, held_lane})
);

bind rs_decoder_forney load_share_probe #(.NAME("decoder inverse"), .WIDTH(96)) u_load_share_inverse (
  .clk (clk), .enable (inverse_enable), .care (1'b1),
  .state ({u_inverse.value_1, u_inverse.power_2, u_inverse.power_3, u_inverse.power_2_delayed,
           u_inverse.power_12, u_inverse.power_3_delayed, u_inverse.power_2_delayed_twice,
           u_inverse.power_14, u_inverse.power_15, u_inverse.power_240, u_inverse.power_14_delayed,
           u_inverse.inverse})
);

bind rs_decoder_delay_line load_share_line_probe #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_load_share (
  .clk (clk), .advance (advance), .in_valid (in_valid), .pointer (pointer), .data (data)
);

bind rs_decoder_output load_share_probe #(.NAME("decoder output held"), .WIDTH(39)) u_load_share_held (
  .clk (clk), .enable (result_pop), .care (1'b1),
  .state ({held_a_group, held_a_lane, held_a_value, held_a_fix, held_b_group, held_b_lane,
           held_b_value, held_b_fix, held_uncorrectable, held_lane})
);

bind rs_decoder_output load_share_probe #(.NAME("decoder output corrected"), .WIDTH(8 * P + 4)) u_load_share_corrected (
  .clk (clk), .enable (move), .care (1'b1),
  .state ({corrected_data, corrected_last, corrected_lane, corrected_flag})
);

bind rs_decoder_output load_share_probe #(.NAME("decoder output packing"), .WIDTH(8 * P + 56)) u_load_share_packing (
  .clk (clk), .enable (advance && corrected_valid), .care (1'b1), .state (g_gearbox.packed_data)
);

bind rs_decoder_output load_share_probe #(.NAME("decoder output buffer"), .GATES(2), .WIDTH(69)) u_load_share_buffer (
  .clk (clk),
  .enable (buffer_enable),
  .care (2'b11),
  .state (buffer)
);

// chunk extractor
bind chunk_extractor load_share_probe #(.NAME("extractor stage 1"), .WIDTH(94)) u_load_share_stage_1 (
  .clk (clk), .enable (accept), .care (1'b1),
  .state ({residue, s1_dword0, s1_dword1, s1_two, s1_kill, s1_candidate, s1_side})
);

bind chunk_extractor load_share_probe #(.NAME("extractor stage 2"), .WIDTH(109)) u_load_share_stage_2 (
  .clk (clk), .enable (s1_valid), .care (1'b1),
  .state ({s2_dword0, s2_dword1, s2_two, s2_kill, s2_candidate, s2_side,
           s2_header0_valid, s2_header0_chunk, s2_header0_length, s2_header0_zero, s2_header0_one,
           s2_header0_two, s2_header0_less_one, s2_header1_valid, s2_header1_chunk,
           s2_header1_length, s2_header1_zero, s2_header1_one})
);

bind chunk_extractor load_share_probe #(.NAME("extractor stage 3"), .WIDTH(104)) u_load_share_stage_3 (
  .clk (clk), .enable (s2_valid || (s3_valid && assembled[0])), .care (1'b1),
  .state ({s3_count, s3_chunk_first, s3_chunk_second, s3_keep, s3_lost, s3_discard, pending})
);

bind chunk_extractor load_share_array_probe #(.NAME("extractor queue"), .ENTRIES(6), .WIDTH(64)) u_load_share_queue (
  .clk (clk), .enable (6'(push) << queue_write), .care (6'b111111), .state (queue)
);

// chunk FIFO
bind chunk_fifo load_share_array_probe #(.NAME("chunk fifo stage"), .ENTRIES(4), .WIDTH(64)) u_load_share_stage (
  .clk (clk), .enable (4'(accept) << stage_write), .care (4'b1111), .state (stage)
);

bind chunk_fifo load_share_probe #(.NAME("chunk fifo write data"), .WIDTH(128)) u_load_share_write (
  .clk (clk), .enable (store_head), .care (store_head), .state ({even_wdata, odd_wdata})
);

bind chunk_fifo load_share_probe #(.NAME("chunk fifo read data"), .WIDTH(128)) u_load_share_read (
  .clk (clk), .enable (read_done), .care (1'b1), .state (cf_rd_data)
);

// MTP packer
bind mtp_packer load_share_probe #(.NAME("packer header"), .WIDTH(20)) u_load_share_header (
  .clk (clk), .enable (advance && (plan_type == SLOT_HEADER)), .care (1'b1),
  .state ({header_sequence, header_chunks, header_stuffing})
);

bind mtp_packer load_share_array_probe #(.NAME("packer plan queue"), .ENTRIES(8), .WIDTH(4), .GATES(1)) u_load_share_plan (
  .clk (clk), .enable (advance || consume), .care (1'b1), .state (plan_queue)
);

bind mtp_packer load_share_array_probe #(.NAME("packer prefetch"), .ENTRIES(5), .WIDTH(128)) u_load_share_prefetch (
  .clk (clk), .enable (5'(prefetch_push) << prefetch_write), .care (5'b11111), .state (prefetch)
);

bind mtp_packer load_share_probe #(.NAME("packer entry"), .GATES(2), .WIDTH(128)) u_load_share_entry (
  .clk (clk), .enable ({consume && odd, consume && !odd}), .care (2'b11),
  .state ({ib_wr_data[255:224], ib_wr_data[191:160], ib_wr_data[127:96], ib_wr_data[63:32],
           ib_wr_data[223:192], ib_wr_data[159:128], ib_wr_data[95:64], ib_wr_data[31:0]})
);

bind mtp_packer load_share_probe #(.NAME("packer allocation"), .WIDTH(107)) u_load_share_allocation (
  .clk (clk), .enable (1'b1), .care (1'b1),
  .state ({first_delayed, count_delayed, first_a, end_a, first_b, end_b, allocated_b, first_c, end_c, allocated_c, wanted_c,
           first_d, end_d, allocated_d, wanted_d, wanted_end_d, wanted_spare_d})
);

// DP TX
bind dp_tx load_share_probe #(.NAME("tx entry"), .GATES(4), .WIDTH(64)) u_load_share_entry (
  .clk (dp_clk), .enable ({4{u_read.append_q[1]}}), .care (4'b1111),
  .state ({g_lane[3].u_lane.entry_q, g_lane[2].u_lane.entry_q, g_lane[1].u_lane.entry_q,
           g_lane[0].u_lane.entry_q})
);

bind dp_tx_lane load_share_probe #(.NAME("tx bit buffer"), .WIDTH(104)) u_load_share_bits (
  .clk (clk), .enable (clear || consume || append), .care (1'b1), .state (bits_q)
);

bind dp_tx_rs_encoder load_share_probe #(.NAME("tx encoder"), .WIDTH(40)) u_load_share (
  .clk (clk), .enable (absorb), .care (1'b1), .state (remainder_q)
);

bind dp_tx_scrambler load_share_probe #(.NAME("tx scrambler"), .WIDTH(63)) u_load_share (
  .clk (clk), .enable (1'b1), .care (1'b1), .state ({state_q, mask})
);

// FRL receiver
bind frl_rx_align load_share_probe #(.NAME("rx align word"), .WIDTH(36)) u_load_share (
  .clk (clk), .enable (word_valid), .care (1'b1), .state (word)
);

bind frl_rx_deskew load_share_deskew_probe #(.DEPTH(MAX_SKEW)) u_load_share_history (
  .clk (clk), .strobe (strobe), .locked (locked), .delay (delay), .history (history)
);

bind frl_rx_deskew load_share_probe #(.NAME("rx deskew output"), .WIDTH(145)) u_load_share_output (
  .clk (clk), .enable (strobe), .care (1'b1), .state ({out_start, out_word})
);

bind lane_buffer_read load_share_probe #(.NAME("lane buffer read fifo"), .GATES(4), .WIDTH(68)) u_load_share (
  .clk (clk), .enable (4'(fifo_push) << fifo_write_pointer), .care (4'b1111), .state (fifo)
);

// register port
bind ahb_regs load_share_probe #(.NAME("register port settings"), .WIDTH(31)) u_load_share_settings (
  .clk (h_clk), .enable (write_enable || !h_rst_n), .care (1'b1),
  .state ({rate, first_reg, count_reg, target_reg, irq_enable})
);

bind ahb_regs load_share_probe #(.NAME("register port apply"), .WIDTH(26)) u_load_share_apply (
  .clk (h_clk), .enable (apply_start), .care (1'b1), .state ({held_first, held_count, held_target})
);

bind ahb_regs load_share_probe #(.NAME("register port counters"), .WIDTH(128)) u_load_share_counters (
  .clk (h_clk), .enable (frl_update || core_update || !h_rst_n), .care (1'b1),
  .state ({drop_reg, corrected_reg, uncorrectable_reg, underflow_reg})
);

bind ahb_regs load_share_probe #(.NAME("core snapshot source"), .WIDTH(112)) u_load_share_core_source (
  .clk (core_clk), .enable (u_core_snapshot.src_take), .care (1'b1), .state (u_core_snapshot.src_held)
);

bind ahb_regs load_share_probe #(.NAME("core snapshot destination"), .WIDTH(112)) u_load_share_core_destination (
  .clk (h_clk), .enable (u_core_snapshot.dst_take || !u_core_snapshot.dst_rst_n), .care (1'b1),
  .state (u_core_snapshot.dst_data)
);

// bypass
bind bypass_pipe load_share_probe #(.NAME("bypass pipe"), .GATES(2), .WIDTH(161)) u_load_share (
  .clk (clk), .enable (2'b11), .care (2'b11), .state ({stage2, stage1})
);

// SRAM clocks, each gated by its own access
bind lane_ram load_share_probe #(.NAME("sram lane read"), .WIDTH(64)) u_load_share_read (
  .clk (rclk), .enable (ren), .care (1'b1), .state (rdata)
);

bind lane_ram load_share_array_probe #(.NAME("sram lane write"), .ENTRIES(128), .WIDTH(64), .GATES(1)) u_load_share_write (
  .clk (wclk), .enable (wen), .care (1'b1), .state (u_ram.mem)
);

bind interleave_ram load_share_probe #(.NAME("sram interleave read"), .WIDTH(64)) u_load_share_read (
  .clk (rclk), .enable (ren), .care (1'b1), .state (rdata)
);

bind interleave_ram load_share_array_probe #(.NAME("sram interleave write"), .ENTRIES(64), .WIDTH(64), .GATES(1)) u_load_share_write (
  .clk (wclk), .enable (wen), .care (1'b1), .state (u_ram.mem)
);

bind chunk_ram load_share_array_probe #(.NAME("sram chunk"), .ENTRIES(256), .WIDTH(64), .GATES(1)) u_load_share (
  .clk (clk), .enable (ce), .care (1'b1), .state (u_ram.mem)
);

bind chunk_ram load_share_probe #(.NAME("sram chunk read"), .WIDTH(64)) u_load_share_read (
  .clk (clk), .enable (ce && !we), .care (1'b1), .state (rdata)
);

// check rows: an enable that misses the solver's iterations, and a clock that
// never runs in functional mode
bind rs_decoder_ribm load_share_probe #(.NAME("check missed enable"), .WIDTH(56), .CHECK(1)) u_load_share_check (
  .clk (clk), .enable (load), .care (1'b1), .state (delta)
);

bind clock_control load_share_probe #(.NAME("check stopped clock"), .WIDTH(1), .CHECK(1)) u_load_share_check (
  .clk (scan_clk), .enable (1'b1), .care (1'b1), .state (1'b0)
);
