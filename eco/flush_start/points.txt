# each flush follower's resetting, now set by the reset at once
register u_lane_buffer/u_follower/resetting
register u_dp_tx/u_read/u_flush_follower/resetting
