# =============================================================================
# scan_hold.tcl
# Shift-mode hold repair on the routed database
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

# A session holds the constraints of one mode. This one times the shift mode
# alone, so that the functional ECO after it sees every buffer added here.
open_corners 9_droute
read_stage_constraints 1 $::env(SHIFT_SDC)
route_layers
set_thread_count $route_threads

extract_routed
timing_summary $report_dir/scan_hold_before.rpt

# -----------------------------------------------------------------------------
# Hold repair of the scan paths
# -----------------------------------------------------------------------------

# The chains' short hops from one flop to the next are timed only in this
# mode, so their hold buffers go in here
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $report_dir/scan_hold_drc.rpt -or_seed $route_seed -verbose 1

save_stage 9_scan_hold

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_routed
timing_summary $report_dir/scan_hold_timing.rpt
