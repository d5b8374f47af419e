# =============================================================================
# floorplan.tcl
# Outline, macros, rows and taps of mim_top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Cell area after the scan swap
# -----------------------------------------------------------------------------

# Every DFFHQN is counted at the area of the SDFH twin that it becomes
set dbu2 [expr {pow([[$db getTech] getDbUnitsPerMicron], 2)}]
set twin_area {}
foreach {plain scan} $scan_swap {
  set twin [$db findMaster ${scan}_ASAP7_75t_L]
  dict set twin_area $plain [expr {[$twin getWidth] * [$twin getHeight] / $dbu2}]
}

proc cell_area {inst} {
  global twin_area dbu2
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx\d)_ASAP7} [$master getName] -> plain]} {
    return [dict get $twin_area $plain]
  }
  return [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
}

set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [cell_area $inst]}]
    continue
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [cell_area $inst]}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_w     [microns [$site getWidth]]
set row_h      [microns [$site getHeight]]

# Released die with an even margin around the core
set m          $core_margin
set die_w      $die_width
set die_h      $die_height
set core_w     [expr {$die_w - 2.0 * $m}]
set core_h     [expr {$die_h - 2.0 * $m}]

set start_util [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
if {abs($start_util - $target_utilization) > $utilization_tolerance} {
  error [format "floorplan: starting utilization %.2f %% is outside %.1f +- %.1f %% of the released outline" \
    [expr {100.0 * $start_util}] [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]

source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_w}]
set core_y1 [expr {$m + $core_h}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set lb_master   [$db findMaster fakeram7_64x256]
set hist_master [$db findMaster fakeregfile_128x64]
set lb_w        [microns [$lb_master getWidth]]
set lb_h        [microns [$lb_master getHeight]]
set hist_w      [microns [$hist_master getWidth]]
set hist_h      [microns [$hist_master getHeight]]

set lb_srams {}
foreach inst [macros_of fakeram7_64x256 *u_line_buffer*u_sram] {
  set indices [regexp -all -inline {\\?\[(\d+)\\?\]} [$inst getName]]
  dict set lb_srams [lindex $indices end] $inst
}
set hist_srams {}
foreach inst [macros_of fakeregfile_128x64 *g_copy*u_sram] {
  dict set hist_srams [loop_index [$inst getName] g_copy] $inst
}
if {[dict size $lb_srams] != 2 * $group_count || [dict size $hist_srams] != 2 * $group_count} {
  error "floorplan: expected [expr {2 * $group_count}] line-buffer and histogram SRAMs, found [dict size $lb_srams] and [dict size $hist_srams]"
}

# -----------------------------------------------------------------------------
# Lane groups
# -----------------------------------------------------------------------------

# A group holds the flops of its bit-metric units and its SRAMs' read
# registers, with the logic of their fan-in cones
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAPCELL|TIE)} [$master getName]]}]
}

proc fanin_area {flops owner} {
  upvar $owner seen
  set queue {}
  set area 0.0
  foreach flop $flops {
    set area [expr {$area + [cell_area $flop]}]
    foreach iterm [$flop getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue $iterm
      }
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [[lindex $queue $next] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_boundary $inst] || [info exists seen($inst)]} {
        continue
      }
      set seen($inst) 1
      set area [expr {$area + [cell_area $inst]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend queue $iterm
        }
      }
    }
  }
  return $area
}

proc read_flops {sram} {
  set flops {}
  set queue {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue $iterm
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [[lindex $queue $next] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      if {[info exists visited($inst)]} {
        continue
      }
      set visited($inst) 1
      if {[is_boundary $inst]} {
        lappend flops $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend queue $iterm
        }
      }
    }
  }
  return $flops
}

set lanes_per_group [expr {2 * [dict size $lb_srams] / $group_count}]
set group_flops     [lrepeat $group_count {}]
foreach inst [$block getInsts] {
  set lane [loop_index [$inst getName] g_lane]
  if {$lane >= 0 && [is_boundary $inst]} {
    set group [expr {$lane / $lanes_per_group}]
    lset group_flops $group [concat [lindex $group_flops $group] [list $inst]]
  }
}
dict for {index sram} $lb_srams {
  set group [expr {$index / 2}]
  lset group_flops $group [concat [lindex $group_flops $group] [read_flops $sram]]
}
set group_area {}
foreach flops $group_flops {
  lappend group_area [fanin_area $flops owner]
}

set group_w   [expr {$core_w / $group_count}]
set stack_y0  [snap_up [expr {$core_y0 + $capture_band + $halo_y}] $macro_pitch_y]

# Free area of a group: the box from its SRAM back edge to the next group's,
# less the SRAMs with their halos and pin keep-outs
proc group_free_area {row} {
  global group_w lb_w lb_h halo_x halo_y
  set stack_h [expr {2.0 * $lb_h + $row}]
  set box_h   [expr {$stack_h + 2.0 * $halo_y}]
  set macro_w [expr {$lb_w + 2.0 * $halo_x}]
  return [expr {$group_w * $box_h - $macro_w * (2.0 * $lb_h + 4.0 * $halo_y)}]
}

# The logic row starts at its planned height, gives way to the histogram SRAMs
# at the north edge, and grows while a group is over its limit and room is left
set hist_y      [snap_down [expr {$core_y1 - $north_band - $hist_h}] $macro_pitch_y]
set upper_max   [snap_down [expr {$hist_y - 2.0 * $halo_y - $lb_h}] $macro_pitch_y]
set upper_y     [snap_up [expr {$stack_y0 + $lb_h + $logic_row + 2.0 * $halo_y}] $macro_pitch_y]
set upper_y     [expr {min($upper_y, $upper_max)}]
set worst_group [tcl::mathfunc::max {*}$group_area]
while {$worst_group / [group_free_area [expr {$upper_y - $stack_y0 - $lb_h}]] > $group_max_util
       && $upper_y + $macro_pitch_y <= $upper_max} {
  set upper_y [expr {$upper_y + $macro_pitch_y}]
}
set row_gap    [expr {$upper_y - $stack_y0 - $lb_h}]
set group_util [expr {$worst_group / [group_free_area $row_gap]}]
if {$row_gap < 2.0 * $halo_y + $row_h} {
  error "floorplan: no room for a logic row between the line-buffer SRAMs"
}

# -----------------------------------------------------------------------------
# Line-buffer SRAMs
# -----------------------------------------------------------------------------

# SRAM s holds lanes 2s and 2s+1: the lower and upper SRAM of group s/2, on the
# west side of the group, mirrored so that its pins face the channel to the east
dict for {index inst} $lb_srams {
  set group [expr {$index / 2}]
  set x [snap_up [expr {$core_x0 + $group * $group_w + $halo_x}] $site_w $core_x0]
  set y [expr {$stack_y0 + ($index % 2) * ($lb_h + $row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
}

# -----------------------------------------------------------------------------
# Histogram SRAMs
# -----------------------------------------------------------------------------

# Copies in pairs facing one channel, at the east end of the upper band.
# The readout selects between copy c of the first polarization and copy
# c + 4 of the second, so those two share a channel and only the selected
# 32-bit count leaves it. Paired by index instead, the readout gathered all
# eight 64-bit words across the row, over M6 alone above the macros.
set pair_w  [expr {2.0 * $hist_w + $hist_channel}]
set pair_x0 [expr {$core_x1 - $halo_x - $group_count * $pair_w - ($group_count - 1) * $halo_x}]
dict for {copy inst} $hist_srams {
  set pair [expr {$copy % $group_count}]
  set x [expr {$pair_x0 + $pair * ($pair_w + $halo_x)}]
  if {$copy >= $group_count} {
    set x [expr {$x + $hist_w + $hist_channel}]
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_w $core_x0] $hist_y] -orientation $orient -exact
}

set upper_y0 [expr {$upper_y + $lb_h + $halo_y}]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# A soft blockage in front of every SRAM's pins keeps the global placer off
# the pin escapes. It must be soft, because it covers the end caps of the rows.
foreach inst [concat [dict values $lb_srams] [dict values $hist_srams]] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + [dbu $pin_keepout]}]
  } else {
    set x0 [expr {[$box xMin] - [dbu $pin_keepout]}]
    set x1 [$box xMin]
  }
  set y0 [expr {[$box yMin] - [dbu $halo_y]}]
  set y1 [expr {[$box yMax] + [dbu $halo_y]}]
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set core_area [expr {$core_w * $core_h}]
set report [open $report_dir/floorplan.rpt w]
puts $report [format "%-26s %10.1f um2" "standard cells (scan)" $cell_area]
puts $report [format "%-26s %10d"       "flip-flops" $flop_count]
puts $report [format "%-26s %10.1f um2" "macros" $macro_area]
puts $report [format "%-26s %10.2f x %.2f um" "die" $die_w $die_h]
puts $report [format "%-26s %10.2f x %.2f um" "core" $core_w $core_h]
puts $report [format "%-26s %10.4f" "die aspect" [expr {$die_w / $die_h}]]
puts $report [format "%-26s %10.2f %%" "starting utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-26s %10.2f um" "lane group width" $group_w]
puts $report [format "%-26s %10.2f um" "logic channel" [expr {$group_w - $lb_w - 2.0 * $halo_x}]]
puts $report [format "%-26s %10.2f um" "logic row" [expr {$row_gap - 2.0 * $halo_y}]]
puts $report [format "%-26s %10.2f um" "capture band" [expr {$stack_y0 - $halo_y - $core_y0}]]
puts $report [format "%-26s %10.2f um" "upper band" [expr {$core_y1 - $upper_y0}]]
set group 0
foreach area $group_area {
  puts $report [format "%-26s %10.1f um2  %5.1f %%" "lane group $group logic" $area [expr {100.0 * $area / [group_free_area $row_gap]}]]
  incr group
}
close $report
puts [exec cat $report_dir/floorplan.rpt]

if {$group_util > $group_max_util} {
  puts "WARNING: lane group utilization [format %.1f [expr {100.0 * $group_util}]] % is over [expr {100.0 * $group_max_util}] %"
}

save_stage 1_floorplan
