# =============================================================================
# spares_finish.tcl
# Fill, final views and spare list of revision 1.2
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/15_spares.odb
read_stage_constraints 1
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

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
# Spare list
# -----------------------------------------------------------------------------

# One line a spare: name, master, lower-left corner and orientation in um,
# and its cluster. The chip's ECO flow reads it with the DEF.
set spares {}
foreach inst [new_cells] {
  set name [$inst getName]
  if {![regexp {^(spare_c\d+)_\w+$} $name -> cluster]} {
    error "spares: new cell $name is not a spare"
  }
  lassign [$inst getLocation] x y
  lappend spares [format "%-22s %-22s %9.3f %9.3f  %-3s %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster]
}
set out [open $final_dir/$top.spares.txt w]
puts $out "# Spare cells of $top revision 1.2, written by eco/spares_finish.tcl"
puts $out "# name master x_um y_um orient cluster"
puts $out [join [lsort $spares] \n]
close $out
puts "spares: [llength $spares] cells listed"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set out [open $report_dir/eco_cells.txt w]
foreach inst [new_cells] {
  puts $out [format "%-44s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $out

read_spef $final_dir/$top.spef
cell_summary $report_dir/finish_summary.rpt
timing_summary $report_dir/finish_timing.rpt
