# =============================================================================
# timing.tcl
# Final timing of one mode at SS and FF
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 11_finish
read_stage_constraints 1
read_spef $final_dir/$top.spef

set mode [lindex [split [file tail $::env(FLOW_SDC)] .] 1]
timing_summary $report_dir/final_${mode}_timing.rpt

set paths $report_dir/final_${mode}_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/final_${mode}_limits.rpt
