include = "signoff/cyllene_pcon.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, inserted by the scan stitching where a chain passes from one clock root to the next; each is transparent while the root it leaves is low and drives only the next flip-flop's scan input"

# register port bits that no register takes
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "only word transfers are accepted, so the byte offset within the word is never used"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike; htrans[1] alone tells a transfer from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest register field is FILL_TARGET[13:0]; bits 31 to 14 of every register are reserved and not stored"

# crossings
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flip-flop of each chain drives its scan_out, which is timed against scan_clk for the tester; in the functional modes nothing receives it"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.u_write.write_gray", "u_lane_buffer.u_read.read_gray", "u_dp_tx.u_write.write_count_gray", "u_dp_tx.u_read.read_count_gray", "u_dp_tx.u_read.departure_gray"]
reason = "Gray counts of the lane buffer, the interleave buffer and the departures, registered on their own clock and taken by sync_bits; each moves by at most one a cycle, except when a reset or flush clears it"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_buffer.u_leader.req", "u_lane_buffer.u_follower.ack", "u_lane_buffer.u_follower.need", "u_dp_tx.u_write.u_flush_leader.req", "u_dp_tx.u_read.u_flush_follower.ack", "u_dp_tx.u_read.u_flush_follower.need", "u_lane_buffer.u_leader.req_phase", "u_lane_buffer.u_follower.ack_phase", "u_dp_tx.u_write.u_flush_leader.req_phase", "u_dp_tx.u_read.u_flush_follower.ack_phase", "u_lane_buffer.u_follower.resetting", "u_dp_tx.u_read.u_flush_follower.resetting"]
reason = "flush_req, flush_ack, flush_need and flush_resetting are levels from registers of their own, each held until the answer from the other side has crossed back. The phase levels flush_req_phase and flush_ack_phase are registers too: req_phase changes only on an echo of the current phase or when a request is raised after a completion, and ack_phase changes only while flush_ack is low, so each holds while the other side samples it, and the receiving side compares it only together with the level it belongs to"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.apply_req", "u_ahb_regs.u_apply.ack", "u_ahb_regs.u_frl_snapshot.src_toggle", "u_ahb_regs.u_frl_snapshot.dst_toggle", "u_ahb_regs.u_core_snapshot.src_toggle", "u_ahb_regs.u_core_snapshot.dst_toggle"]
reason = "APPLY request and acknowledge levels and the counter snapshots' toggles, each a register that holds until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.rate"]
reason = "CTRL.RATE is a register that changes only between streams; the hand-over registers take it on clk_core and on the divided clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.enable_b"]
reason = "gate B's enable, a register on the falling edge of the divided clock, is read back as the active rate in STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_frl_rx.u_deskew.locked", "u_frl_rx.g_lane[*].u_align.locked"]
reason = "lanes_aligned and each lane's locked flag are registers, read as status levels in STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.u_core_reset_sync.stage2", "u_clock_control.u_frl_reset_sync.stage2"]
reason = "the core and FRL synchronized resets, registers that their ports clear at once, are taken by the register side through sync_bits, which holds the counter copies, the lane flags and CMD.APPLY until each domain has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_frl_snapshot.src_held", "u_ahb_regs.u_core_snapshot.src_held"]
reason = "counter values are held from one toggle to the next, and the register side loads them only when its u_req_sync shows a new toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_first", "u_ahb_regs.held_count", "u_ahb_regs.held_target"]
reason = "ALLOC and FILL_TARGET are frozen at the CMD write, no later than the edge at which apply_req rises, and the core copies load them only once u_apply.u_req_sync shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_dp_tx.u_write.tags"]
to = ["u_dp_tx.u_read.tag_hit_q"]
reason = "a tag is written with its entry, at the edge that advances the write count, and the DP side reads only entries that its u_write_count_sync shows written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func_A", "func_B"]
reason = "clears the core and hand-over reset synchronizers and the flags that the FRL, DP and register sides keep of the core reset, and enters the divider hold through sync_bits; release passes two stages, and each flag then passes sync_bits"

[[crossing]]
scheme = "reset"
from = ["frl_rx_rst_n"]
modes = ["func_A", "func_B"]
reason = "clears the FRL reset synchronizer and the flags that the core and register sides keep of it; release passes two stages, and each flag then passes sync_bits"

[[crossing]]
scheme = "reset"
from = ["dp_tx_rst_n"]
modes = ["func_A", "func_B"]
reason = "clears the DP reset synchronizer and the flags that the core and register sides keep of it; release passes two stages, and each flag then passes sync_bits"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_control.u_h_reset_sync.*"]
modes = ["func_A", "func_B"]
reason = "asserted asynchronously, it clears the register-side reset synchronizer, whose release passes two stages"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_regs.data_*", "u_ahb_regs.cmd_taken", "u_ahb_regs.error_second", "u_ahb_regs.apply_wait", "u_ahb_regs.apply_req"]
modes = ["func_A", "func_B"]
reason = "the fabric releases hresetn on hclk, as AHB requires, and the SDC times it there; the address-phase and response registers sample it so that a transfer in the first cycle after release is kept"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "frl_rx_rst_n", "dp_tx_rst_n", "hresetn"]
modes = ["scan_shift"]
reason = "test_mode replaces each synchronized reset by its port, and the tester drives the ports on scan_clk"

[[mode]]
name = "func_A"
sdc = ["constraints/1125/func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/1125/func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/1125/scan_shift.sdc"]

# hand-off of the top, from make release-2-1
[frozen]
start = "build/release_2_1/build/layout/6_final.def"
keep = ["ports", "pin_order", "pins", "outline"]
reason = "releases 3.0 and 3.1 are new base layers, rebuilt from synthesis at the 1.35 GHz grade, so their cells, placement and clock trees differ from 2.1's; the level above keeps 2.1's ports, pin shapes and order, and outline, so that it takes either grade without a floorplan change. The macros are compared by the project's macro check"

[files]
synth = "build/synth/cyllene_pcon.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
