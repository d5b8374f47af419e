# =============================================================================
# sram_gates_report.tcl
# Histogram SRAM clocks of revision 1.4
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clock_table.tcl]

open_database $layout_dir/11_finish.odb
read_stage_constraints 1
read_spef $final_dir/$top.spef

sram_clock_table $report_dir/sram_clock.rpt "Histogram SRAM clocks of revision 1.4 in ps, final layout"
puts [exec cat $report_dir/sram_clock.rpt]
