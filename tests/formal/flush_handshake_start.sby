[tasks]
data ideal
answer ideal
known ideal
live ideal
cover ideal
late_data late
late_answer late
late_live late

[options]
data: mode prove
answer: mode prove
known: mode prove
live: mode bmc
live: depth 177
cover: mode cover
cover: depth 80
late_data: mode prove
late_answer: mode prove
late_live: mode bmc
late_live: depth 232
multiclock on

[engines]
data: abc pdr
answer: abc pdr
known: abc pdr
live: smtbmc yices
cover: smtbmc yices
late_data: abc pdr
late_answer: abc pdr
late_live: smtbmc yices

[script]
data: read_verilog -formal -sv -DSTOPPED_START flush_handshake_formal.sv
answer: read_verilog -formal -sv -DSTOPPED_START -DCHECK_ANSWER flush_handshake_formal.sv
known: read_verilog -formal -sv -DSTOPPED_START -DTWIN flush_handshake_formal.sv
live: read_verilog -formal -sv -DSTOPPED_START -DLIVENESS flush_handshake_formal.sv
cover: read_verilog -formal -sv -DSTOPPED_START flush_handshake_formal.sv
late_data: read_verilog -formal -sv -DSTOPPED_START -DRATIO flush_handshake_formal.sv
late_answer: read_verilog -formal -sv -DSTOPPED_START -DRATIO -DCHECK_ANSWER flush_handshake_formal.sv
late_live: read_verilog -formal -sv -DSTOPPED_START -DLIVENESS -DLIVENESS_STEP=8'd230 flush_handshake_formal.sv
ideal: read_verilog -sv sync_bits.sv reset_sync.sv
late: read_verilog -formal -sv sync_bits_late.sv reset_sync_late.sv
read_verilog -sv bypass_cells.sv reset_bypass.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv
prep -top flush_handshake_formal

[files]
tests/formal/flush_handshake_formal.sv
tests/formal/bypass_cells.sv
tests/formal/sync_bits_late.sv
tests/formal/reset_sync_late.sv
rtl/sync_bits.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/clock_control_reset_flag.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
