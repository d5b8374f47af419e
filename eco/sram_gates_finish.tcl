# =============================================================================
# sram_gates_finish.tcl
# Fill and final views of revision 1.4
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/18_sram_hold.odb
read_stage_constraints 1
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# The gates took the fill out, and it comes back in every site left free
filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage 11_finish

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

file mkdir $final_dir
write_def $final_dir/$top.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $final_dir/$top.v
write_sdc $final_dir/$top.sdc

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$top.spef

set cell_gds [lmap lef $cell_lefs {
  string map {_1x_ _ .lef .gds /lef/ /gds/} $lef
}]
exec klayout -zz -r $flow_dir/gds.py \
  -rd def_file=$final_dir/$top.def -rd gds_file=$final_dir/$top.gds -rd tech_file=$klayout_tech \
  -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd cell_gds=[join $cell_gds] \
  -rd black_boxes=[join [list fakeram7_64x256 fakeregfile_128x64]] >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set out [open $report_dir/eco_cells.txt w]
foreach inst [new_cells] {
  puts $out [format "%-56s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $out

read_spef $final_dir/$top.spef
cell_summary $report_dir/finish_summary.rpt
timing_summary $report_dir/finish_timing.rpt
