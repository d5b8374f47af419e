# =============================================================================
# pnr_place_report.tcl
# laypnr breakdown of the worst placed paths
# =============================================================================

# Logic, buffer and wire share of the worst path of each register, with its
# length against the best wire, for the placement run records
report_failing_paths -format tsv -slack_max 50 -max_count 300 -file $::report_dir/place_failing.tsv
