# =============================================================================
# droute.tcl
# Detailed routing of mim_top
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 8_groute
read_stage_constraints 1
route_layers
read_guides $layout_dir/8_groute.guide

set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/droute_drc.rpt -or_seed $route_seed -verbose 1

# ASAP7 has no antenna rules, so the repair runs only for a kit that has them
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report_dir/droute_drc.rpt -or_seed $route_seed -verbose 1
} else {
  puts "droute: no antenna rules in the technology, no antenna repair"
}

save_stage 9_droute

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# The router's own check fills these in, so a flow without it reports them
# as not checked
set route_stage      droute
set route_violations "not checked"
set wiring_faults    "not checked"
run_hook route_check

set report [open $report_dir/droute_summary.rpt w]
puts $report [format "%-24s %s" "router violations" $route_violations]
puts $report [format "%-24s %s" "wiring faults" $wiring_faults]
puts $report [format "%-24s %d" "antenna rule layers" $antenna_rules]
close $report
report_wire_length -summary -detailed_route >> $report_dir/droute_summary.rpt
puts [exec cat $report_dir/droute_summary.rpt]

extract_routed
cell_summary $report_dir/droute_cells.rpt
timing_summary $report_dir/droute_timing.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/droute_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $report_dir/droute_paths.rpt

run_hook route_report
