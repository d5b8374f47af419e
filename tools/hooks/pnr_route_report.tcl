# =============================================================================
# pnr_route_report.tcl
# laypnr breakdown of the worst paths after routing
# =============================================================================

report_failing_paths -format tsv -slack_max 30 -max_count 300 -file $::report_dir/${::route_stage}_failing.tsv
