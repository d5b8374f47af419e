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

set table $block_dir/views/ports_${mode}_[string tolower $corner].block.tsv
write_port_timing $table $::env(VIEW_ASYNC_INPUTS)

# A false port timed here would make the view that leaves it out read as one
# that lacks an arc, so the table is refused
set sdc_dir    [file dirname $::env(FLOW_SDC)]
set false_list [false_ports [list $::env(FLOW_SDC) $sdc_dir/$top.common.sdc]]
set timed      {}
set in [open $table]
gets $in
while {[gets $in line] >= 0} {
  set port [lindex [split $line \t] 0]
  if {$port in $false_list} {
    lappend timed $port
  }
}
close $in
puts [format "%-24s %d ports, %d arcs in the block" "false paths" [llength $false_list] [llength $timed]]
if {[llength $timed]} {
  error "false ports timed in the block: [join [lsort -unique -dictionary $timed] {, }]"
}
