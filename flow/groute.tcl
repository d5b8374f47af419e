# =============================================================================
# groute.tcl
# Global routing and timing repair on its parasitics
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 7_cts
read_stage_constraints 1
route_layers

run_hook route_setup

# -----------------------------------------------------------------------------
# Register-file pin columns
# -----------------------------------------------------------------------------

# The M4 supply pins of fakeregfile_128x64 stop 24 nm short of its signal
# pins, so a via dropped onto a signal pin breaks the M4 spacing rules. An
# M5 obstruction over each pin column leaves the router only the straight M4
# exit from every pin. The band stops at any M5 supply strap that it meets.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set edge [$box xMax]
  } else {
    set edge [$box xMin]
  }
  set x0 [expr {$edge - [dbu $regfile_pin_band]}]
  set x1 [expr {$edge + [dbu $regfile_pin_band]}]
  foreach strap $straps {
    lassign $strap left right
    if {$right <= $x0 || $left >= $x1} {
      continue
    }
    if {$left < $edge} {
      set x0 [expr {max($x0, $right)}]
    } else {
      set x1 [expr {min($x1, $left)}]
    }
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  puts [format "groute: M5 kept off %s from x %.3f to %.3f" [$inst getName] [microns $x0] [microns $x1]]
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The router writes its congestion report only when it finds congestion, so
# a report left by an earlier run is removed first
file delete -force $report_dir/groute_congestion.rpt
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $report_dir/groute_before.rpt

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# A full route again rather than an incremental one, because it takes
# seconds here and its log gives the final overflow
file delete -force $report_dir/groute_congestion.rpt
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

save_stage 8_groute
write_guides $layout_dir/8_groute.guide

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
cell_summary $report_dir/groute_summary.rpt
timing_summary $report_dir/groute_timing.rpt
report_wire_length -summary -global_route > $report_dir/groute_wire.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/groute_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $report_dir/groute_paths.rpt

set route_stage groute
run_hook route_report
