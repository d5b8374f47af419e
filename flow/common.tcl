# =============================================================================
# common.tcl
# Shared procedures of the layout stages
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set top        $::env(TOP)
set block_dir  $::env(BLOCK)
set layout_dir $block_dir/layout
set report_dir $block_dir/reports
file mkdir $layout_dir $report_dir

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries and stage databases
# -----------------------------------------------------------------------------

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
}

proc save_stage {name} {
  write_db  $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::rc_script
  set_dont_use $::dont_use_cells
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Commands that only the layout tool in use has live in its hook folder
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/pnr_$name.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc snap_up {value pitch {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

# Index of a generate loop in a flattened name, such as g_sram\[3\]
proc loop_index {name loop} {
  if {[regexp "${loop}\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
    return $index
  }
  return -1
}

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Capture band, lane groups and the upper band, found from the macros
proc floorplan_regions {} {
  global halo_x halo_y
  set core [[ord::get_db_block] getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set x1 [microns [$core xMax]]
  set y1 [microns [$core yMax]]

  set columns {}
  set stack_y0 $y1
  set stack_y1 $y0
  foreach inst [macros_of fakeram7_64x256 *] {
    lassign [box_of $inst] left bottom right top
    lappend columns [expr {$left - $halo_x}]
    set stack_y0 [expr {min($stack_y0, $bottom - $halo_y)}]
    set stack_y1 [expr {max($stack_y1, $top + $halo_y)}]
  }
  set columns [lsort -real -unique $columns]
  set hist_x0 $x1
  foreach inst [macros_of fakeregfile_128x64 *] {
    set hist_x0 [expr {min($hist_x0, [lindex [box_of $inst] 0] - $halo_x)}]
  }

  set regions [dict create capture [list $x0 $y0 $x1 $stack_y0]]
  set group 0
  foreach left $columns right [concat [lrange $columns 1 end] $x1] {
    dict set regions group_$group [list [expr {max($left, $x0)}] $stack_y0 $right $stack_y1]
    incr group
  }
  set centre_x0 [lindex $columns 1]
  dict set regions upper_west   [list $x0 $stack_y1 $centre_x0 $y1]
  dict set regions upper_centre [list $centre_x0 $stack_y1 $hist_x0 $y1]
  dict set regions histogram    [list $hist_x0 $stack_y1 $x1 $y1]
  return $regions
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return {}
  }
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc area_of {box} {
  if {$box eq ""} {
    return 0.0
  }
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Standard-cell area with its centre in a box, and the free row area there
proc region_usage {region} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set part [overlap $region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]]
    if {$part eq ""} {
      continue
    }
    set free [expr {$free + [area_of $part]}]
    foreach blocked $blockages {
      set free [expr {$free - [area_of [overlap $part $blocked]]}]
    }
  }
  lassign $region x0 y0 x1 y1
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    set x [expr {($left + $right) / 2.0}]
    set y [expr {($bottom + $top) / 2.0}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cells [expr {$cells + ($right - $left) * ($top - $bottom)}]
    }
  }
  return [list $cells $free]
}
