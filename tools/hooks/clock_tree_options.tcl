# laypnr spends skew on timing unless -max_skew bounds it
lappend cts_args -max_skew $clock_skew_limit
