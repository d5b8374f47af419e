# =============================================================================
# repair.tcl
# Functional-mode repair of the ECO's nets
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/12_eco_edit.odb
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set start_places [cell_places]
extract_routed
timing_summary $report_dir/eco_repair_before.rpt

# -----------------------------------------------------------------------------
# Slew, capacitance, setup and hold on the touched nets
# -----------------------------------------------------------------------------

hold_untouched
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
release_untouched

place_new_cells
check_unmoved $start_places
connect_supplies
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_repair_drc.rpt -or_seed $route_seed -verbose 1

save_stage 13_eco_repair

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco_repair
extract_routed
timing_summary $report_dir/eco_repair_timing.rpt
