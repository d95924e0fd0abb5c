# the trial adds no entry of its own
