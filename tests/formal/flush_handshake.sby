[tasks]
data
answer
live
cover

[options]
data: mode prove
answer: mode prove
live: mode bmc
live: depth 177
cover: mode cover
cover: depth 80
multiclock on

[engines]
data: abc pdr
answer: abc pdr
live: smtbmc yices
cover: smtbmc yices

[script]
data: read_verilog -formal -sv flush_handshake_formal.sv
answer: read_verilog -formal -sv -DCHECK_ANSWER flush_handshake_formal.sv
live: read_verilog -formal -sv -DLIVENESS flush_handshake_formal.sv
cover: read_verilog -formal -sv flush_handshake_formal.sv
read_verilog -sv bypass_cells.sv sync_bits.sv reset_bypass.sv reset_sync.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv
prep -top flush_handshake_formal

[files]
tests/formal/flush_handshake_formal.sv
tests/formal/bypass_cells.sv
rtl/sync_bits.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/clock_control_reset_flag.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
