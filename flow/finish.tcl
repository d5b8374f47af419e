# =============================================================================
# finish.tcl
# Fill, final views and stream-out of mim_top
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 10_eco
read_stage_constraints 1
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

# Fillers only: decap cells added after routing can break the wire spacing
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

# The cell views come from the LEFs of the flow and the library GDS. The
# SRAMs have no layout and stay as empty cells.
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

read_spef $final_dir/$top.spef
cell_summary $report_dir/finish_summary.rpt
timing_summary $report_dir/finish_timing.rpt
