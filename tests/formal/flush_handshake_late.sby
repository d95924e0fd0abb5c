[tasks]
late_data
late_answer
late_live

[options]
late_data: mode prove
late_answer: mode prove
late_live: mode bmc
late_live: depth 232
multiclock on

[engines]
late_data: abc pdr
late_answer: abc pdr
late_live: smtbmc yices

[script]
late_data: read_verilog -formal -sv -DRATIO flush_handshake_formal.sv
late_answer: read_verilog -formal -sv -DRATIO -DCHECK_ANSWER flush_handshake_formal.sv
late_live: read_verilog -formal -sv -DLIVENESS -DLIVENESS_STEP=8'd230 flush_handshake_formal.sv
read_verilog -formal -sv sync_bits_late.sv reset_sync_late.sv
read_verilog -sv bypass_cells.sv reset_bypass.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv
prep -top flush_handshake_formal

[files]
tests/formal/flush_handshake_formal.sv
tests/formal/sync_bits_late.sv
tests/formal/reset_sync_late.sv
tests/formal/bypass_cells.sv
rtl/reset_bypass.sv
rtl/clock_control_reset_flag.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
