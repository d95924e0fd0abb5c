# metal revision 0 to 1: bit 0 takes its tie-high cell
strap u_ahb_regs/g_revision[0].u_strap

# each flush follower's resetting, set by its reset at once (design review, F13)
register u_lane_buffer/u_follower/resetting
register u_dp_tx/u_read/u_flush_follower/resetting
