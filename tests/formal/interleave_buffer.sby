[tasks]
facts
counts

[options]
mode prove
counts: depth 1
multiclock on

# pdr decides the facts in a minute but not the 11-bit window bounds, which
# are inductive in one step once the facts are assumed
[engines]
facts: abc pdr
counts: smtbmc yices

[script]
read_slang sync_bits.sv bypass_cells.sv reset_bypass.sv reset_sync.sv clock_control_reset_flag.sv flush_leader.sv flush_follower.sv dp_tx_write.sv dp_tx_read.sv interleave_buffer_formal.sv --top interleave_buffer_formal
proc
techmap -map +/dff2ff.v w:step_clk %co:+[CLK] t:$dff %i
memory_map
setundef -init -zero
facts: chformal -assert -remove
facts: chformal -assume -assume2assert

[files]
rtl/sync_bits.sv
tests/formal/bypass_cells.sv
rtl/reset_bypass.sv
rtl/reset_sync.sv
rtl/clock_control_reset_flag.sv
rtl/flush_leader.sv
rtl/flush_follower.sv
rtl/dp_tx_write.sv
rtl/dp_tx_read.sv
tests/formal/interleave_buffer_formal.sv
