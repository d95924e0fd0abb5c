rtl/sync_bits.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
rtl/lane_ram.sv
rtl/interleave_ram.sv
rtl/chunk_ram.sv
