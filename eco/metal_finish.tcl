# =============================================================================
# metal_finish.tcl
# Final views and spare list of revision 1.3
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/16_metal.odb
read_stage_constraints 1
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The fill of 1.2 stays in place, so the stage only writes the views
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

# The 1.2 list, with the function of each spare that revision 1.3 uses,
# as the first line of the map names it
set functions [dict create]
set in [open $report_dir/metal_map.txt]
foreach line [split [read $in] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 0]
  if {[string match spare_* $name] && ![dict exists $functions $name]} {
    dict set functions $name [lrange $line 4 end]
  }
}
close $in

set spares {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_c\d+)_\w+$} $name -> cluster]} {
    continue
  }
  lassign [$inst getLocation] x y
  set function "free"
  if {[dict exists $functions $name]} {
    set function "used: [join [dict get $functions $name]]"
    incr used
  }
  lappend spares [format "%-22s %-22s %9.3f %9.3f  %-3s %-6s %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster $function]
}
set out [open $final_dir/$top.spares.txt w]
puts $out "# Spare cells of $top revision 1.3, written by eco/metal_finish.tcl"
puts $out "# name master x_um y_um orient cluster use"
puts $out [join [lsort $spares] \n]
close $out
puts "metal: [llength $spares] spares listed, $used used"

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

read_spef $final_dir/$top.spef
cell_summary $report_dir/finish_summary.rpt
timing_summary $report_dir/finish_timing.rpt
