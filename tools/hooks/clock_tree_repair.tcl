# laypnr evens out the trees once the generation and local buffers stand. A
# round is judged by skew against a limit near the built trees' spread; judged
# by worst slack under the 80 ps limit, a round in 2.1 raised every clock's
# skew for 0.4 ps of hold.
repair_clock_tree -max_skew $clock_repair_skew_limit -judge_by skew
