# The spare registers that take each follower's resetting, which the leader
# on the other side synchronizes as before.
[[crossing]]
scheme = "synchroniser"
from = ["spare_c57_register_reset", "spare_c28_register_reset"]
to = ["u_lane_buffer.u_leader.u_handshake_sync.stage1", "u_dp_tx.u_write.u_flush_leader.u_handshake_sync.stage1"]
reason = "each flush follower's resetting, now a spare register with an asynchronous set from the follower's reset, is a level held until the leader's synchronizer has taken it, as the register that it replaces was"

# The rtl check pairs registers by name, and the old cell of each resetting
# register keeps its name in the base layers, now without a load, while a
# spare register of another name carries the new resetting. equiv proves the
# spares against the patched RTL's synthesis register by register.
[[retimed]]
registers = ["u_lane_buffer.u_follower.resetting", "u_dp_tx.u_read.u_flush_follower.resetting"]
reason = "in the metal-only change of release 2.1.1 each follower's resetting is carried by a spare register with asynchronous set under a spare's name, while the old cell of the RTL's name stays in the base layers without a load, so the rtl check cannot pair them by name; equiv pairs them and proves them against the patched RTL's synthesis"
