# =============================================================================
# groute.tcl
# Global routing and timing repair on its parasitics
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 7_cts
read_stage_constraints 1
route_layers

run_hook route_setup

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $report_dir/groute_before.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# A full route again rather than an incremental one, because it takes
# seconds here and its log gives the final overflow
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

save_stage 8_groute
write_guides $layout_dir/8_groute.guide

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
cell_summary $report_dir/groute_summary.rpt
timing_summary $report_dir/groute_timing.rpt
report_wire_length -summary -global_route > $report_dir/groute_wire.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/groute_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $report_dir/groute_paths.rpt

set route_stage groute
run_hook route_report
