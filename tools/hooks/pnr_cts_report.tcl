# =============================================================================
# pnr_cts_report.tcl
# laypnr breakdown of the worst paths after the tree
# =============================================================================

report_failing_paths -format tsv -slack_max 30 -max_count 300 -file $::report_dir/cts_failing.tsv
