report_failing_paths -format tsv -max_count 200 -file $::env(LAYOUT_DIR)/${::report_stage}_failing.tsv
