# =============================================================================
# views_ports.tcl
# Port timing of the routed block at one corner
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/port_timing.tcl

set corner [string toupper $::env(VIEW_CORNER)]
set mode   $::env(VIEW_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/11_finish.odb

# The same run-time constraints as the view. Read as before the tree, the
# port delays carry no reference pin and can be replaced by the measurement.
read_stage_constraints 0
set_propagated_clock [all_clocks]
read_spef $final_dir/$top.spef

write_port_timing $block_dir/views/ports_${mode}_[string tolower $corner].block.tsv $::env(VIEW_ASYNC_INPUTS)
