# =============================================================================
# eco.tcl
# Timing ECO on the routed database of mim_top
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 9_scan_hold
read_stage_constraints 1
route_layers
set_thread_count $route_threads

extract_routed
timing_summary $report_dir/eco_func_before.rpt

# -----------------------------------------------------------------------------
# Repair on extracted parasitics
# -----------------------------------------------------------------------------

# Hold and setup buffers and sizing go in as an incremental global route,
# and the detailed router then reroutes only the nets that they touched
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin

detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $route_seed -verbose 1

save_stage 10_eco

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set route_stage      eco
set route_violations "not checked"
set wiring_faults    "not checked"
run_hook route_check

set report [open $report_dir/eco_route.rpt w]
puts $report [format "%-24s %s" "router violations" $route_violations]
puts $report [format "%-24s %s" "wiring faults" $wiring_faults]
close $report
puts [exec cat $report_dir/eco_route.rpt]

extract_routed
cell_summary $report_dir/eco_summary.rpt
timing_summary $report_dir/eco_func_timing.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/eco_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $report_dir/eco_paths.rpt

run_hook route_report
