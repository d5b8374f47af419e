# =============================================================================
# spares.tcl
# Spare-cell clusters on the routed 1.1 database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $start_db
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Names of every start cell, so that later stages tell new cells apart
set out [open $start_cells w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    puts $out [$inst getName]
  }
}
close $out
set start_places [cell_places]

extract_routed
timing_summary $report_dir/spares_before.rpt

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# Largest first, so that the registers find their room before the gaps
# fill up. Each entry is role, master and the tie net of every input.
set cluster_cells {
  reg0  SDFHx1_ASAP7_75t_L  {D zero SI zero SE zero CLK zero}
  reg1  SDFHx1_ASAP7_75t_L  {D zero SI zero SE zero CLK zero}
  xor   XOR2x1_ASAP7_75t_L  {A zero B zero}
  sel0  AO22x1_ASAP7_75t_L  {A1 one A2 one B1 one B2 one}
  sel1  AO22x1_ASAP7_75t_L  {A1 one A2 one B1 one B2 one}
  nand  NAND2x1_ASAP7_75t_L {A one B one}
  nor   NOR2x1_ASAP7_75t_L  {A one B one}
  buf   BUFx2_ASAP7_75t_L   {A zero}
  inv0  INVx1_ASAP7_75t_L   {A zero}
  inv1  INVx1_ASAP7_75t_L   {A zero}
  tiehi TIEHIx1_ASAP7_75t_L {}
  tielo TIELOx1_ASAP7_75t_L {}
}
set tie_pins {one {tiehi H} zero {tielo L}}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Keep-outs: every SRAM with its halo, the soft blockages beside the SRAM
# pins, and a margin around the port registers of the capture units
set halo_margin      [expr {round($halo_x * $dbu)}]
set port_margin      [expr {round(1.08 * $dbu)}]
set port_registers   {u_llr_capture.beat_* u_cb_capture.in_*}

set keepouts {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo_margin}] [expr {[$box yMin] - $halo_margin}] \
      [expr {[$box xMax] + $halo_margin}] [expr {[$box yMax] + $halo_margin}]]
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $port_registers {
    if {[string match $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend keepouts [list [expr {[$box xMin] - $port_margin}] [expr {[$box yMin] - $port_margin}] \
        [expr {[$box xMax] + $port_margin}] [expr {[$box yMax] + $port_margin}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $keepouts] keep-out boxes"

# Occupied spans of each row from the placed cells, fill removed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]

set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Gaps of each row, cut by the keep-outs and held on the site grid
proc cut_gaps {gaps x0 x1 origin site} {
  set result {}
  foreach gap $gaps {
    lassign $gap g0 g1
    if {$x1 <= $g0 || $x0 >= $g1} {
      lappend result $gap
      continue
    }
    if {$x0 > $g0} {
      set end [expr {$origin + (($x0 - $origin) / $site) * $site}]
      if {$end > $g0} {
        lappend result [list $g0 $end]
      }
    }
    if {$x1 < $g1} {
      set start [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
      if {$start < $g1} {
        lappend result [list $start $g1]
      }
    }
  }
  return $result
}

set row_gaps {}
foreach row $rows {
  lassign $row y x0 x1 orient site top
  set spans {}
  if {[dict exists $occupied $y]} {
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
  }
  set gaps {}
  set cursor $x0
  foreach span $spans {
    lassign $span a b
    if {$b <= $x0 || $a >= $x1} {
      continue
    }
    if {$a > $cursor} {
      lappend gaps [list $cursor $a]
    }
    set cursor [expr {max($cursor, $b)}]
  }
  if {$cursor < $x1} {
    lappend gaps [list $cursor $x1]
  }
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky0 < $top && $ky1 > $y} {
      set gaps [cut_gaps $gaps $kx0 $kx1 $x0 $site]
    }
  }
  lappend row_gaps $gaps
}

# The free place nearest ($tx, $ty) for a cell $width wide, as row index and
# x, searching rows outward from the target
proc nearest_site {tx ty width} {
  global rows row_gaps row_height
  set best {}
  set best_dist 0
  set count [llength $rows]
  set centre [expr {$ty - $row_height / 2}]
  set first 0
  set last [expr {$count - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $rows $middle 0] < $centre} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  foreach step {-1 1} {
    for {set index [expr {$step < 0 ? $first - 1 : $first}]} {$index >= 0 && $index < $count} {incr index $step} {
      lassign [lindex $rows $index] y x0 x1 orient site
      set dy [expr {abs($y + $row_height / 2 - $ty)}]
      if {$best ne "" && $dy >= $best_dist} {
        break
      }
      foreach gap [lindex $row_gaps $index] {
        lassign $gap g0 g1
        if {$g1 - $g0 < $width} {
          continue
        }
        set x [expr {$tx - $width / 2}]
        set x [expr {$x0 + round(double($x - $x0) / $site) * $site}]
        set x [expr {min(max($x, $g0), $g1 - $width)}]
        set dist [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$best eq "" || $dist < $best_dist} {
          set best [list $index $x]
          set best_dist $dist
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for a cell of width $width near $tx $ty"
  }
  return $best
}

proc take_site {index x width} {
  global row_gaps
  set gaps {}
  foreach gap [lindex $row_gaps $index] {
    lassign $gap g0 g1
    if {$x >= $g0 && $x + $width <= $g1} {
      if {$x > $g0} {
        lappend gaps [list $g0 $x]
      }
      if {$x + $width < $g1} {
        lappend gaps [list [expr {$x + $width}] $g1]
      }
    } else {
      lappend gaps $gap
    }
  }
  lset row_gaps $index $gaps
}

# -----------------------------------------------------------------------------
# Tiles and cluster targets
# -----------------------------------------------------------------------------

# Each tile that holds a register or an SRAM pin gets a cluster, and the
# tiles of the control logic in the upper band's west end get four
set tile_columns     12
set tile_rows        9
set control_clusters 4

set core   [$block getCoreArea]
set tile_w [expr {double([$core dx]) / $tile_columns}]
set tile_h [expr {double([$core dy]) / $tile_rows}]

# The control logic lies west of the histogram row and above the upper
# SRAMs of the lane groups, halos included
set control_x1 [$core xMax]
set control_y0 [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set control_x1 [expr {min($control_x1, [$box xMin] - $halo_margin)}]
    }
    fakeram7_64x256 {
      set control_y0 [expr {max($control_y0, [$box yMax] + $halo_margin)}]
    }
  }
}
puts [format "spares: control tiles west of %.2f um and above %.2f um" \
  [expr {double($control_x1) / $dbu}] [expr {double($control_y0) / $dbu}]]

# Registers and SRAM pins of the start, the points that a cluster must reach
set demand {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      lappend demand [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    lappend demand [inst_center $inst]
  }
}
set tile_demand [dict create]
foreach point $demand {
  lassign $point x y
  set column [expr {min($tile_columns - 1, int(($x - [$core xMin]) / $tile_w))}]
  set row    [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_h))}]
  dict lappend tile_demand "$row $column" $point
}

# A tile whose centre falls on an SRAM, its halo or its pin keep-out serves
# the SRAM's pins and the cells beside it, so its cluster aims at the mean
# place of the tile's registers and pins instead
set macro_keepouts {}
foreach box $sram_boxes {
  lassign $box x0 y0 x1 y1
  lappend macro_keepouts [list [expr {$x0 - $halo_margin}] [expr {$y0 - $halo_margin}] \
    [expr {$x1 + $halo_margin}] [expr {$y1 + $halo_margin}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend macro_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc blocked {x y} {
  foreach box $::macro_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set targets {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    if {![dict exists $tile_demand "$row $column"]} {
      continue
    }
    set x0 [expr {[$core xMin] + $column * $tile_w}]
    set cx [expr {$x0 + $tile_w / 2}]
    set cy [expr {[$core yMin] + ($row + 0.5) * $tile_h}]
    if {$cx < $control_x1 && $cy > $control_y0} {
      for {set part 0} {$part < $control_clusters} {incr part} {
        lappend targets [list [expr {round($x0 + $tile_w * (2 * $part + 1) / (2 * $control_clusters))}] \
          [expr {round($cy)}] control]
      }
    } elseif {[blocked $cx $cy]} {
      set points [dict get $tile_demand "$row $column"]
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      lappend targets [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}] data]
    } else {
      lappend targets [list [expr {round($cx)}] [expr {round($cy)}] data]
    }
  }
}
puts "spares: [llength $demand] registers and SRAM pins in [dict size $tile_demand] tiles,\
  [llength $targets] clusters"

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# A spare inside a histogram channel joins the channel's group, as every
# cell there is, so that no later legalization pushes it out
set region_groups {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_groups [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc join_region {inst} {
  set box [$inst getBBox]
  foreach entry $::region_groups {
    lassign $entry group x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      $group addInst $inst
      return 1
    }
  }
  return 0
}

# The first register takes the free site nearest the tile's target, and
# the rest of the cluster gathers round it
set number 0
set grouped 0
set cluster_list {}
foreach target $targets {
  lassign $target tx ty kind
  set name [format spare_c%03d $number]
  set cells [dict create]
  set anchor {}
  foreach {role master_name pins} $cluster_cells {
    set master [$db findMaster $master_name]
    set width  [$master getWidth]
    if {$anchor eq ""} {
      lassign [nearest_site $tx $ty $width] index x
    } else {
      lassign [nearest_site {*}$anchor $width] index x
    }
    take_site $index $x $width
    lassign [lindex $rows $index] y x0 x1 orient
    set inst [odb::dbInst_create $block $master ${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${name}_$role"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr grouped [join_region $inst]
    if {$anchor eq ""} {
      set anchor [inst_center $inst]
    }
    dict set cells $role $inst
  }

  foreach {tie net_suffix} {one one zero zero} {
    set net [odb::dbNet_create $block ${name}_$net_suffix]
    lassign [dict get $tie_pins $tie] role pin
    [[dict get $cells $role] findITerm $pin] connect $net
    foreach {role master_name pins} $cluster_cells {
      foreach {pin value} $pins {
        if {$value eq $tie} {
          [[dict get $cells $role] findITerm $pin] connect $net
        }
      }
    }
  }
  lappend cluster_list [list $name $kind $tx $ty]
  incr number
}

puts "spares: $grouped spare cells in the histogram channels' groups"

check_placement -verbose
check_unmoved $start_places
connect_supplies

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $report_dir/spares_drc.rpt -or_seed $route_seed -verbose 1

save_stage 15_spares

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco

set out [open $report_dir/spares_clusters.txt w]
foreach cluster $cluster_list {
  lassign $cluster name kind tx ty
  puts $out [format "%-12s %-8s %9.3f %9.3f" $name $kind [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
}
close $out

extract_routed
timing_summary $report_dir/spares_timing.rpt
