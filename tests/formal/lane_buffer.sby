[tasks]
control
data

[options]
mode prove
multiclock on

[engines]
abc orpos; pdr

[script]
read_verilog -sv lane_buffer_step_register.sv
read_slang sync_bits.sv bypass_cells.sv reset_bypass.sv reset_sync.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv lane_ram_box.sv lane_buffer_write.sv lane_buffer_read.sv lane_buffer.sv lane_buffer_formal.sv --top lane_buffer_formal
proc
memory_map
delete t:lane_ram
setundef -init -zero
control: chformal -assert -remove t:$check c:control_* %d
data: chformal -assert2assume c:control_*

[files]
rtl/sync_bits.sv
tests/formal/bypass_cells.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/clock_control_reset_flag.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
rtl/lane_buffer_write.sv
rtl/lane_buffer_read.sv
rtl/lane_buffer.sv
tests/formal/lane_ram_box.sv
tests/formal/lane_buffer_step_register.sv
tests/formal/lane_buffer_formal.sv
