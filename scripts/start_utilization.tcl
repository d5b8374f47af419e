# =============================================================================
# start_utilization.tcl
# Starting utilization of mim_top from its synthesized netlist
# =============================================================================

# Cells of the synthesized netlist, each DFFHQN at the area of its SDFH twin,
# and the macros, over the core of the open block
proc start_utilization {netlist_file} {
  set db   [ord::get_db]
  set unit [[$db getTech] getDbUnitsPerMicron]

  set twins {}
  foreach {plain scan} $::scan_swap {
    dict set twins $plain $scan
  }

  set netlist [open $netlist_file]
  set counts {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> master] && $master ne "module"} {
      dict incr counts $master
    }
  }
  close $netlist

  set area 0.0
  dict for {master count} $counts {
    if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> plain suffix]} {
      set master [dict get $twins $plain]$suffix
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      continue
    }
    set area [expr {$area + $count * [$cell getWidth] * [$cell getHeight] / double($unit * $unit)}]
  }

  set core [[ord::get_db_block] getCoreArea]
  return [expr {$area / ([$core dx] * [$core dy] / double($unit * $unit))}]
}
