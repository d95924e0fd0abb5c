# The spare registers that the trial takes in place of each follower's
# resetting, which the leader on the other side synchronizes as before.
[[crossing]]
scheme = "synchroniser"
from = ["spare_c57_register_reset", "spare_c28_register_reset"]
reason = "each flush follower's resetting, now a spare register with an asynchronous set from the follower's reset, is a level held until the leader's synchronizer has taken it, as the register that it replaces was"
