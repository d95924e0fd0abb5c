[tasks]
control
data
cover

[options]
control: mode prove
data: mode prove
data: depth 1
cover: mode cover
cover: depth 60
multiclock on

# The data invariants are decided one at a time, since one-step induction
# did not decide them asserted together. Each data job asserts one of them
# and assumes every other at the previous solver step only, which with the
# induction's own hypothesis is the step from all of them to it.
[engines]
control: abc orpos; pdr
data: smtbmc yices
cover: smtbmc yices

[script]
read_verilog -sv lane_buffer_step_register.sv
read_slang sync_bits.sv bypass_cells.sv clock_gate_cell.sv clock_gate.sv reset_bypass.sv reset_sync.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv lane_ram_box.sv lane_buffer_write.sv lane_buffer_read.sv lane_buffer.sv lane_buffer_formal.sv --top lane_buffer_formal
proc
memory_map
delete t:lane_ram
control: chformal -cover -remove
data: chformal -cover -remove
cover: chformal -assert -remove
control: chformal -assert -remove t:$check c:control_* %d
data: select -assert-count 1 c:data_TARGET
data: select -set earlier c:data_* c:data_TARGET %d
data: select -assert-min 1 @earlier
data: chformal -assert2assume @earlier
data: chformal -assume -delay 1 @earlier
data: chformal -assert2assume c:control_*
setundef -init -zero

[files]
rtl/sync_bits.sv
tests/formal/bypass_cells.sv
tests/formal/clock_gate_cell.sv
rtl/clock_gate.sv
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
