# =============================================================================
# spares.tcl
# Spare-cell clusters on the placed, clock-tree design
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

set spare_list $final_dir/$top.spares.txt
file delete -force $layout_dir/7_spares.odb $layout_dir/7_spares.def $spare_list

open_corners 7_cts
read_stage_constraints 1

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Spare settings
# -----------------------------------------------------------------------------

set reach_limit      25.0
set share_range      {0.01 0.02}
set port_margin      1.08
set port_registers   {u_llr_capture.beat_* u_cb_capture.in_*}
set tile_columns     12
set tile_rows        9
set control_clusters 4
set channel_clusters 4

# Largest first, so that the registers find room before the gaps fill up.
# Each entry is role, master and the tie net of every input.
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
set tie_drivers {one {tiehi H} zero {tielo L}}
set tie_count   [dict size $tie_drivers]

# -----------------------------------------------------------------------------
# Start cells and demand
# -----------------------------------------------------------------------------

# Standard cells of the placed design without taps, and every register and
# SRAM signal pin that a cluster must reach
set start_count 0
set registers   {}
set sram_pins   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend sram_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
    }
    continue
  }
  if {[$master getName] eq $tap_master || [string match FILLER* [$master getName]]} {
    continue
  }
  incr start_count
  if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
    lappend registers [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set demand [concat $registers $sram_pins]
puts "spares: $start_count start cells, [llength $registers] registers, [llength $sram_pins] SRAM pins"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set halo   [dbu $halo_x]
set margin [dbu $port_margin]

set sram_keepouts {}
set keepouts      {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $port_registers {
    if {[string match $pattern $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend sram_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepouts [concat $sram_keepouts $keepouts]
puts "spares: [llength $keepouts] keep-out boxes"

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------

# Rows by level: every row segment at one y shares its orientation
set row_records {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_records [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
}
set row_records [lsort -integer -index 1 [lsort -integer -index 0 $row_records]]
set row_base    [lindex $row_records 0 0]
set row_height  [expr {[lindex $row_records 0 5] - $row_base}]
set level_rows [dict create]
set index 0
foreach record $row_records {
  dict lappend level_rows [lindex $record 0] $index
  incr index
}
set levels [lsort -integer [dict keys $level_rows]]

# Spans taken by placed cells, macros and taps at each level
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box   [$inst getBBox]
  set first [expr {([$box yMin] - $row_base) / $row_height}]
  set last  [expr {([$box yMax] - $row_base + $row_height - 1) / $row_height}]
  for {set level $first} {$level < $last} {incr level} {
    dict lappend taken [expr {$row_base + $level * $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# Free spans of each row, on its own site grid, with the keep-outs cut out
set free {}
foreach record $row_records {
  lassign $record y x0 x1 site
  set spans {}
  set cursor $x0
  if {[dict exists $taken $y]} {
    foreach span [lsort -integer -index 0 [dict get $taken $y]] {
      lassign $span a b
      if {$b <= $cursor || $a >= $x1} {
        continue
      }
      if {$a > $cursor} {
        lappend spans [list $cursor $a]
      }
      set cursor [expr {max($cursor, $b)}]
    }
  }
  if {$cursor < $x1} {
    lappend spans [list $cursor $x1]
  }
  foreach box $keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$ky1 <= $y || $ky0 >= $y + $row_height} {
      continue
    }
    set left  [expr {$x0 + (($kx0 - $x0) / $site) * $site}]
    set right [expr {$x0 + (($kx1 - $x0 + $site - 1) / $site) * $site}]
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$b <= $kx0 || $a >= $kx1} {
        lappend cut $span
        continue
      }
      if {$left > $a} {
        lappend cut [list $a $left]
      }
      if {$right < $b} {
        lappend cut [list $right $b]
      }
    }
    set spans $cut
  }
  lappend free $spans
}

# Nearest free spot of a cell to a point, by the distance of its centre, as
# the row index and left edge
proc nearest_spot {x y width} {
  global levels level_rows row_records row_height free
  set best      {}
  set best_dist 0
  set start [lsearch -sorted -integer -bisect $levels [expr {round($y - $row_height / 2.0)}]]
  foreach {from step} [list $start -1 [expr {$start + 1}] 1] {
    for {set level $from} {$level >= 0 && $level < [llength $levels]} {incr level $step} {
      set row_y [lindex $levels $level]
      set dy [expr {abs($row_y + $row_height / 2.0 - $y)}]
      if {$best ne "" && $dy >= $best_dist} {
        break
      }
      foreach index [dict get $level_rows $row_y] {
        lassign [lindex $row_records $index] row_y x0 x1 site
        foreach span [lindex $free $index] {
          lassign $span a b
          if {$b - $a < $width} {
            continue
          }
          set left [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site) * $site}]
          set left [expr {min(max($left, $a), $b - $width)}]
          set dist [expr {abs($left + $width / 2.0 - $x) + $dy}]
          if {$best eq "" || $dist < $best_dist} {
            set best      [list $index $left]
            set best_dist $dist
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site $width wide near [microns $x] [microns $y] um"
  }
  return $best
}

proc take_spot {index left width} {
  global free
  set spans {}
  foreach span [lindex $free $index] {
    lassign $span a b
    if {$left < $a || $left + $width > $b} {
      lappend spans $span
      continue
    }
    if {$left > $a} {
      lappend spans [list $a $left]
    }
    if {$left + $width < $b} {
      lappend spans [list [expr {$left + $width}] $b]
    }
  }
  lset free $index $spans
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set channel_boxes {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend channel_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The first register takes the spot nearest the target and the rest of the
# cluster gathers round it. A spare inside a histogram channel joins the
# channel's group, as every cell there does. Spares are locked, so that the
# later legalization places repair buffers round them and the spare list
# stays true to the final layout.
set clusters [dict create]
proc add_cluster {x y kind} {
  global block db cluster_cells tie_drivers row_records channel_boxes clusters
  set name [format spare_c%03d [dict size $clusters]]
  set cells [dict create]
  set anchor [list $x $y]
  set sum_x 0.0
  set sum_y 0.0
  foreach {role master_name pins} $cluster_cells {
    set master [$db findMaster $master_name]
    set width  [$master getWidth]
    lassign [nearest_spot {*}$anchor $width] index left
    take_spot $index $left $width
    lassign [lindex $row_records $index] row_y x0 x1 site orient
    set inst [odb::dbInst_create $block $master ${name}_$role]
    if {$inst eq "NULL"} {
      error "spares: cannot create ${name}_$role"
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    foreach channel $channel_boxes {
      lassign $channel group gx0 gy0 gx1 gy1
      if {[$box xMin] >= $gx0 && [$box xMax] <= $gx1 && [$box yMin] >= $gy0 && [$box yMax] <= $gy1} {
        $group addInst $inst
      }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$role eq "reg0"} {
      set anchor [list $centre_x $centre_y]
    }
    set sum_x [expr {$sum_x + $centre_x}]
    set sum_y [expr {$sum_y + $centre_y}]
    dict set cells $role $inst
  }

  # Tie nets
  dict for {tie driver} $tie_drivers {
    set net [odb::dbNet_create $block ${name}_$tie]
    lassign $driver role pin
    [[dict get $cells $role] findITerm $pin] connect $net
    foreach {role master_name pins} $cluster_cells {
      foreach {pin value} $pins {
        if {$value eq $tie} {
          [[dict get $cells $role] findITerm $pin] connect $net
        }
      }
    }
  }

  set count [dict size $cells]
  dict set clusters $name [list $kind [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  return $name
}

# -----------------------------------------------------------------------------
# Tile targets
# -----------------------------------------------------------------------------

# Every tile that holds a register or an SRAM pin gets a cluster. A tile
# whose centre is kept out aims at the mean of its points instead, because
# from the nearest edge of an SRAM the pins on its far side can lie beyond
# the reach. The control logic, west of the histogram row and above the
# upper line-buffer SRAMs, gets four clusters a tile for the register block.
set tile_width  [expr {double([$core dx]) / $tile_columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

set control_x1 [$core xMax]
set control_y0 [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set control_x1 [expr {min($control_x1, [$box xMin] - $halo)}]
    }
    fakeram7_64x256 {
      set control_y0 [expr {max($control_y0, [$box yMax] + $halo)}]
    }
  }
}

set tile_points [dict create]
foreach point $demand {
  lassign $point name x y
  set column [expr {min($tile_columns - 1, int(($x - [$core xMin]) / $tile_width))}]
  set row    [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
  dict lappend tile_points [list $row $column] [list $x $y]
}

proc kept_out {x y} {
  foreach box $::sram_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

foreach tile [lsort -dictionary [dict keys $tile_points]] {
  lassign $tile row column
  set left     [expr {[$core xMin] + $column * $tile_width}]
  set centre_x [expr {$left + $tile_width / 2}]
  set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
  if {$centre_x < $control_x1 && $centre_y > $control_y0} {
    for {set part 0} {$part < $control_clusters} {incr part} {
      add_cluster [expr {$left + $tile_width * (2 * $part + 1) / (2 * $control_clusters)}] $centre_y control
    }
  } elseif {[kept_out $centre_x $centre_y]} {
    set sum_x 0.0
    set sum_y 0.0
    set points [dict get $tile_points $tile]
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    add_cluster [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] tile
  } else {
    add_cluster $centre_x $centre_y tile
  }
}
puts [format "spares: %d clusters in %d tiles, control logic west of %.2f um and above %.2f um" \
  [dict size $clusters] [dict size $tile_points] [microns $control_x1] [microns $control_y0]]

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Distance to a cluster centre, the mean of its cells' centres, as the
# spare check measures it
proc nearest_cluster {x y} {
  set best      ""
  set best_dist 0
  dict for {name cluster} $::clusters {
    lassign $cluster kind centre_x centre_y
    set dist [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $dist < $best_dist} {
      set best      $name
      set best_dist $dist
    }
  }
  return [list $best $best_dist]
}

proc worst_reach {points} {
  set worst [list "" "" 0.0 0 0]
  foreach point $points {
    lassign $point name x y
    lassign [nearest_cluster $x $y] cluster dist
    if {[lindex $worst 0] eq "" || $dist > [lindex $worst 2]} {
      set worst [list $name $cluster $dist $x $y]
    }
  }
  return $worst
}

# A point still beyond the reach gets a cluster of its own, as long as the
# share allows one more. A new cluster that leaves its own point beyond the
# reach ends the loop, since keep-outs then wall the point in.
set cluster_size [expr {[llength $cluster_cells] / 3}]
set cluster_room [expr {int(floor([lindex $share_range 1] * $start_count / $cluster_size))}]
set limit        [dbu $reach_limit]
while {1} {
  lassign [worst_reach $demand] name cluster dist x y
  if {$dist <= $limit || [dict size $clusters] >= $cluster_room} {
    break
  }
  set added [add_cluster $x $y cover]
  puts [format "spares: %s added at %s, %.2f um from %s" $added $name [microns $dist] $cluster]
  if {[lindex [nearest_cluster $x $y] 1] > $limit} {
    break
  }
}

# Clusters whose every cell lies in a histogram channel, as the spare check
# counts them
proc clusters_in {region} {
  set inside 0
  dict for {name cluster} $::clusters {
    set all 1
    foreach {role master_name pins} $::cluster_cells {
      set group [[$::block findInst ${name}_$role] getGroup]
      if {$group eq "NULL" || [$group getRegion] ne $region} {
        set all 0
      }
    }
    incr inside $all
  }
  return $inside
}

# Each histogram channel holds at least four clusters for its pipelines, as
# in 1.2. A channel short of them gets more on its centre line, at the
# quarter points first and then between them.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  foreach fraction {0.125 0.375 0.625 0.875 0.25 0.75 0.5} {
    if {[clusters_in $region] >= $channel_clusters} {
      break
    }
    set y [expr {[$box yMin] + $fraction * [$box dy]}]
    set added [add_cluster $x $y channel]
    puts [format "spares: %s added in %s at %.2f um" $added [$region getName] [microns $y]]
  }
  if {[clusters_in $region] < $channel_clusters} {
    error "spares: [$region getName] holds [clusters_in $region] clusters, $channel_clusters needed"
  }
}

check_placement -verbose
connect_supplies

# Dont-touch goes on last, because the database refuses to connect a pin of
# a dont-touch cell or net. A metal change that uses a spare must clear it.
dict for {name cluster} $clusters {
  foreach {role master_name pins} $cluster_cells {
    [$block findInst ${name}_$role] setDoNotTouch 1
  }
  dict for {tie driver} $tie_drivers {
    [$block findNet ${name}_$tie] setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cluster_count [dict size $clusters]
set spare_count   [expr {$cluster_count * ($cluster_size - $tie_count)}]
set added_count   [expr {$cluster_count * $cluster_size}]
set spare_share   [expr {double($spare_count) / $start_count}]
set added_share   [expr {double($added_count) / $start_count}]
lassign [worst_reach $registers] register_name register_cluster register_dist
lassign [worst_reach $sram_pins] pin_name pin_cluster pin_dist

set kinds [dict create]
dict for {name cluster} $clusters {
  dict incr kinds [lindex $cluster 0]
}

set channel_counts {}
foreach region [$block getRegions] {
  lappend channel_counts "[$region getName] [clusters_in $region]"
}

set out [open $report_dir/spares.rpt w]
puts $out [format "%-24s %d" "clusters" $cluster_count]
dict for {kind count} $kinds {
  puts $out [format "%-24s %d" "  $kind" $count]
}
puts $out [format "%-24s %d" "cells per cluster" $cluster_size]
puts $out [format "%-24s %d" "spare cells" $spare_count]
puts $out [format "%-24s %d" "tie cells" [expr {$cluster_count * $tie_count}]]
puts $out [format "%-24s %d" "start cells" $start_count]
puts $out [format "%-24s %.2f %%" "spare share" [expr {100.0 * $spare_share}]]
puts $out [format "%-24s %.2f %%" "share with ties" [expr {100.0 * $added_share}]]
puts $out [format "%-24s %.0f to %.0f %%" "share range" [expr {100.0 * [lindex $share_range 0]}] \
  [expr {100.0 * [lindex $share_range 1]}]]
puts $out [format "%-24s %d" "registers" [llength $registers]]
puts $out [format "%-24s %d" "SRAM pins" [llength $sram_pins]]
puts $out [format "%-24s %.2f um  %s to %s" "worst register" [microns $register_dist] $register_name $register_cluster]
puts $out [format "%-24s %.2f um  %s to %s" "worst SRAM pin" [microns $pin_dist] $pin_name $pin_cluster]
puts $out [format "%-24s %.2f um" "reach limit" $reach_limit]
puts $out [format "%-24s %s" "channel clusters" [join $channel_counts {, }]]
puts $out ""
puts $out [format "%-12s %-8s %10s %10s" cluster kind x_um y_um]
dict for {name cluster} $clusters {
  lassign $cluster kind centre_x centre_y
  puts $out [format "%-12s %-8s %10.3f %10.3f" $name $kind [microns $centre_x] [microns $centre_y]]
}
close $out
puts [exec head -n 20 $report_dir/spares.rpt]

lassign $share_range low high
foreach share [list $spare_share $added_share] {
  if {$share < $low || $share > $high} {
    error [format "spares: share %.2f %% is outside %.0f to %.0f %%" [expr {100.0 * $share}] \
      [expr {100.0 * $low}] [expr {100.0 * $high}]]
  }
}
foreach {name cluster dist} [list $register_name $register_cluster $register_dist $pin_name $pin_cluster $pin_dist] {
  if {[microns $dist] > $reach_limit} {
    error [format "spares: %s is %.2f um from %s, over %.0f um" $name [microns $dist] $cluster $reach_limit]
  }
}

save_stage 7_spares

# -----------------------------------------------------------------------------
# Spare list
# -----------------------------------------------------------------------------

# One line a cell: name, master, lower-left corner and orientation in um,
# and its cluster, as the chip's ECO flow reads it with the DEF
set lines {}
dict for {name cluster} $clusters {
  foreach {role master_name pins} $cluster_cells {
    set inst [$block findInst ${name}_$role]
    lassign [$inst getLocation] x y
    lappend lines [format "%-22s %-22s %9.3f %9.3f  %-3s %s" [$inst getName] $master_name \
      [microns $x] [microns $y] [$inst getOrient] $name]
  }
}
file mkdir $final_dir
set out [open $spare_list w]
puts $out "# Spare cells of $top, placed by flow/spares.tcl"
puts $out "# name master x_um y_um orient cluster"
puts $out [join [lsort $lines] \n]
close $out
puts "spares: [llength $lines] cells listed in $spare_list"
