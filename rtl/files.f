rtl/gf1024_pkg.sv
rtl/gf256_pkg.sv
rtl/sync_bits.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
rtl/lane_ram.sv
rtl/interleave_ram.sv
rtl/chunk_ram.sv
rtl/clock_control_sync_fall.sv
rtl/clock_control_reset_flag.sv
rtl/clock_control.sv
rtl/ahb_regs_snapshot.sv
rtl/revision_strap.sv
rtl/ahb_regs_apply.sv
rtl/ahb_regs.sv
rtl/frl_rx_align.sv
rtl/frl_rx_deskew.sv
rtl/frl_rx_pack.sv
rtl/frl_rx.sv
rtl/lane_buffer_write.sv
rtl/lane_buffer_read.sv
rtl/lane_buffer.sv
rtl/rs_decoder_input.sv
rtl/rs_decoder_syndrome.sv
rtl/rs_decoder_ribm.sv
rtl/rs_decoder_chien.sv
rtl/rs_decoder_inverse.sv
rtl/rs_decoder_forney.sv
rtl/rs_decoder_results.sv
rtl/rs_decoder_delay_line.sv
rtl/rs_decoder_output.sv
rtl/rs_decoder.sv
rtl/dp_tx_rs_encoder.sv
rtl/dp_tx_scrambler.sv
rtl/dp_tx_lane.sv
rtl/dp_tx_read.sv
rtl/dp_tx_write.sv
rtl/dp_tx.sv
rtl/bypass_pipe.sv
rtl/chunk_extractor_header.sv
rtl/chunk_extractor.sv
rtl/chunk_fifo.sv
rtl/fill_control.sv
rtl/mtp_packer.sv
rtl/cyllene_pcon.sv
