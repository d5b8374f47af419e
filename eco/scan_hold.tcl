# =============================================================================
# scan_hold.tcl
# Shift-mode hold repair of the ECO's scan hops
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# One mode a session, as in the layout stages
open_database $layout_dir/13_eco_repair.odb
read_stage_constraints 1 $::env(SHIFT_SDC)
route_layers
set_thread_count $route_threads

set start_places [cell_places]
extract_routed
timing_summary $report_dir/eco_scan_hold_before.rpt

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

hold_untouched
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
release_untouched

place_new_cells
check_unmoved $start_places
connect_supplies
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_scan_hold_drc.rpt -or_seed $route_seed -verbose 1

save_stage 14_eco_scan_hold

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco
extract_routed
timing_summary $report_dir/eco_scan_hold_timing.rpt
