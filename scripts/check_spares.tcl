# =============================================================================
# check_spares.tcl
# Spare-cell mix, tie-off, count, reach and capacity
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# -----------------------------------------------------------------------------
# Plan figures
# -----------------------------------------------------------------------------

set reach_limit     25.0
set capacity_radius 50.0
set port_margin     1.08
set port_registers  {u_llr_capture.beat_* u_cb_capture.in_*}
set count_range     {0.01 0.02}
set channel_clusters 4

set cluster_mix {
  reg0  SDFHx1_ASAP7_75t_L  reg1  SDFHx1_ASAP7_75t_L  xor   XOR2x1_ASAP7_75t_L
  sel0  AO22x1_ASAP7_75t_L  sel1  AO22x1_ASAP7_75t_L  nand  NAND2x1_ASAP7_75t_L
  nor   NOR2x1_ASAP7_75t_L  buf   BUFx2_ASAP7_75t_L   inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L   tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}
set tie_roles {tiehi tielo}

# A change the size of revision 1.1 on spare masters
set capacity_need {
  SDFHx1_ASAP7_75t_L 32 AO22x1_ASAP7_75t_L 32 INVx1_ASAP7_75t_L 41
  NOR2x1_ASAP7_75t_L 15 NAND2x1_ASAP7_75t_L 7
}

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Start cells
# -----------------------------------------------------------------------------

# Standard cells of the layout that the spares were added to, without fill,
# taps and macros, read from its DEF's components
set start_names [dict create]
set in [open $::env(CHECK_START_DEF)]
set in_components 0
while {[gets $in line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    if {![regexp {^(FILLER|TAPCELL|fake)} $master]} {
      dict set start_names $name 1
    }
  }
}
close $in
set start_count [dict size $start_names]
if {$start_count == 0} {
  puts "check_spares: no components read from $::env(CHECK_START_DEF)"
  exit 1
}

# Cells that a later revision adds on purpose, listed one a line by name.
# They count apart from the spares and must not be among the start cells.
set later_names [dict create]
if {[info exists ::env(CHECK_LATER_CELLS)] && $::env(CHECK_LATER_CELLS) ne ""} {
  set in [open $::env(CHECK_LATER_CELLS)]
  foreach line [split [read $in] \n] {
    if {![string match #* $line] && [regexp {^(\S+)} $line -> name]} {
      dict set later_names $name 1
    }
  }
  close $in
  if {[dict size $later_names] == 0} {
    puts "check_spares: no cells read from $::env(CHECK_LATER_CELLS)"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Final layout
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set clusters  [dict create]
set strangers {}
set missing   {}
set later     0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(spare_c\d+)_(\w+)$} $name -> cluster role]} {
    dict set clusters $cluster $role $inst
  } elseif {[dict exists $later_names $name] && ![dict exists $start_names $name]} {
    incr later
  } elseif {![dict exists $start_names $name]} {
    lappend strangers $name
  }
}
foreach name [dict keys $later_names] {
  if {[$block findInst $name] eq "NULL" || [dict exists $start_names $name]} {
    lappend strangers $name
  }
}
foreach name [dict keys $start_names] {
  if {[$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
result [expr {[dict size $clusters] > 0 && [llength $strangers] == 0 && [llength $missing] == 0}] "names" \
  "[dict size $clusters] clusters named spare_cNNN, $later cells of later revisions as listed,\
  [llength $strangers] other new cells, [llength $missing] start cells missing"
foreach name [lrange [concat $strangers $missing] 0 9] {
  puts "      $name"
}

# -----------------------------------------------------------------------------
# Mix
# -----------------------------------------------------------------------------

set mix_fail {}
dict for {cluster cells} $clusters {
  set roles [lsort [dict keys $cells]]
  if {$roles ne [lsort [dict keys $cluster_mix]]} {
    lappend mix_fail "$cluster: roles $roles"
    continue
  }
  dict for {role inst} $cells {
    if {[[$inst getMaster] getName] ne [dict get $cluster_mix $role]} {
      lappend mix_fail "$cluster: $role is [[$inst getMaster] getName]"
    }
  }
}
result [expr {[llength $mix_fail] == 0}] "cluster mix" \
  "every cluster holds [expr {[dict size $cluster_mix] - [llength $tie_roles]}] spares and a tie pair as planned"
foreach miss [lrange $mix_fail 0 9] {
  puts "      $miss"
}

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

set spare_count [expr {[dict size $clusters] * ([dict size $cluster_mix] - [llength $tie_roles])}]
set added_count [expr {[dict size $clusters] * [dict size $cluster_mix]}]
lassign $count_range low high
set spare_share [expr {double($spare_count) / $start_count}]
set added_share [expr {double($added_count) / $start_count}]
result [expr {$spare_share >= $low && $spare_share <= $high && $added_share >= $low && $added_share <= $high}] "count" \
  [format "%d spares %.2f %%, %d with ties %.2f %% of %d start cells" $spare_count [expr {100.0 * $spare_share}] \
    $added_count [expr {100.0 * $added_share}] $start_count]

# -----------------------------------------------------------------------------
# Used spares
# -----------------------------------------------------------------------------

# A spare is used once a pin leaves its own cluster's tie nets or its output
# is connected. A tie cell counts as used when its net leaves the cluster,
# which the tie-off check refuses.
set used        [dict create]
set used_master [dict create]
set used_spares 0
dict for {cluster cells} $clusters {
  set own_nets [list ${cluster}_one ${cluster}_zero]
  dict for {role inst} $cells {
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {$role in $tie_roles} {
        foreach load [$net getITerms] {
          if {![string match ${cluster}_* [[$load getInst] getName]]} {
            set in_use 1
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          set in_use 1
        }
      } elseif {[$iterm isOutputSignal] || [$net getName] ni $own_nets} {
        set in_use 1
      }
    }
    if {$in_use} {
      dict set used [$inst getName] 1
      dict incr used_master [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
      if {$role ni $tie_roles} {
        incr used_spares
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Tie-off
# -----------------------------------------------------------------------------

# An unused spare has every input on a tie cell of its own cluster and its
# output open. A used spare has every input driven, a tied input only on its
# own cluster's tie cells, and an output that drives a pin. Each tie net
# stays inside its cluster.
set tie_fail {}
set use_fail {}
dict for {cluster cells} $clusters {
  set own_ties [list ${cluster}_tiehi ${cluster}_tielo]
  dict for {role inst} $cells {
    set in_use [dict exists $used [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role in $tie_roles} {
        if {$net eq "NULL"} {
          lappend tie_fail "$cluster: $role/$pin drives nothing"
          continue
        }
        foreach load [$net getITerms] {
          set other [[$load getInst] getName]
          if {![string match ${cluster}_* $other]} {
            lappend tie_fail "$cluster: $role/$pin reaches $other"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend tie_fail "$cluster: $role/$pin reaches a port"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {!$in_use} {
          if {$net ne "NULL"} {
            lappend tie_fail "$cluster: $role/$pin is connected"
          }
          continue
        }
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              incr loads
            }
          }
        }
        if {$loads == 0} {
          lappend use_fail "$cluster: $role/$pin drives no pin"
        }
      } else {
        set driver ""
        set master ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[$other getInst] getName]
              set master [[[$other getInst] getMaster] getName]
            }
          }
        }
        if {!$in_use} {
          if {$driver ni $own_ties} {
            lappend tie_fail "$cluster: $role/$pin is driven by '$driver'"
          }
        } elseif {$net eq "NULL"} {
          lappend use_fail "$cluster: $role/$pin is open"
        } elseif {[$net getSigType] in {POWER GROUND}} {
          lappend use_fail "$cluster: $role/$pin is on the rail [$net getName]"
        } elseif {$driver eq "" && [llength [$net getBTerms]] == 0} {
          lappend use_fail "$cluster: $role/$pin is on [$net getName], which has no driver"
        } elseif {[string match TIE* $master] && $driver ni $own_ties} {
          lappend use_fail "$cluster: $role/$pin is tied by $driver"
        }
      }
    }
  }
}
result [expr {[llength $tie_fail] == 0}] "tie-off" \
  "[expr {$spare_count - $used_spares}] unused spares with inputs on their cluster's tie cells, outputs open"
foreach miss [lrange $tie_fail 0 9] {
  puts "      $miss"
}
set by_master {}
dict for {master count} $used_master {
  lappend by_master "$master $count"
}
set used_detail [expr {[dict size $used] ? " ([join $by_master {, }])" : ""}]
result [expr {[llength $use_fail] == 0}] "used spares" \
  "[dict size $used] used$used_detail, inputs driven, tied inputs on their own cluster, outputs loaded"
foreach miss [lrange $use_fail 0 9] {
  puts "      $miss"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set keepouts {}
set halo [expr {round($halo_x * $dbu)}]
set margin [expr {round($port_margin * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list "[$inst getName] halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  foreach pattern $port_registers {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend keepouts [list "port register [$inst getName]" [expr {[$box xMin] - $margin}] \
        [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list "pin keep-out" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keep_fail {}
dict for {cluster cells} $clusters {
  dict for {role inst} $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout what x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend keep_fail "[$inst getName] in $what"
      }
    }
  }
}
result [expr {[llength $keep_fail] == 0}] "keep-outs" \
  "no spare in an SRAM halo, a pin keep-out or within $port_margin um of a port register"
foreach miss [lrange $keep_fail 0 9] {
  puts "      $miss"
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

# Cluster centre: the mean of its unused cells' centres. A cluster whose
# spares are all used no longer serves a change.
set centres [dict create]
set spread 0.0
dict for {cluster cells} $clusters {
  set free {}
  set free_spares 0
  dict for {role inst} $cells {
    if {![dict exists $used [$inst getName]]} {
      lappend free $inst
      if {$role ni $tie_roles} {
        incr free_spares
      }
    }
  }
  if {$free_spares == 0} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach inst $free {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set cx [expr {$sx / [llength $free]}]
  set cy [expr {$sy / [llength $free]}]
  dict set centres $cluster [list $cx $cy]
  foreach inst $free {
    set box [$inst getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)}]
    set spread [expr {max($spread, $d)}]
  }
}

proc nearest_cluster {x y} {
  set best ""
  set best_dist 0
  dict for {cluster centre} $::centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $d < $best_dist} {
      set best $cluster
      set best_dist $d
    }
  }
  return [list $best $best_dist]
}

# Registers of the start, and every pin of an SRAM on a signal or clock net
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set box [$iterm getBBox]
      lappend points [list "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  } elseif {[dict exists $start_names [$inst getName]] && [$master findMTerm CLK] ne "NULL"
            && ![string match ICG* [$master getName]]} {
    set box [$inst getBBox]
    lappend points [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
}
set worst 0.0
set worst_name ""
set far {}
set registers 0
foreach point $points {
  lassign $point name x y
  lassign [nearest_cluster $x $y] cluster dist
  if {$dist > $worst} {
    set worst $dist
    set worst_name "$name to $cluster"
  }
  if {[microns $dist] > $reach_limit} {
    lappend far [format "%s %.2f um from %s" $name [microns $dist] $cluster]
  }
}
result [expr {[llength $points] > 0 && [dict size $centres] > 0 && [llength $far] == 0}] "reach" \
  [format "%d registers and SRAM pins, worst %.2f um (%s), limit %.0f um" [llength $points] [microns $worst] \
    $worst_name $reach_limit]
foreach miss [lrange $far 0 9] {
  puts "      $miss"
}
puts [format "      %d clusters with unused spares, spread up to %.2f um from their centre" [dict size $centres] \
  [microns $spread]]

# -----------------------------------------------------------------------------
# Histogram channels
# -----------------------------------------------------------------------------

# Clusters with every cell inside a channel's region and in its group
set channel_counts {}
set channel_fail 0
foreach region [$block getRegions] {
  set inside 0
  dict for {cluster cells} $clusters {
    set all 1
    dict for {role inst} $cells {
      set box [$inst getBBox]
      set in 0
      foreach bound [$region getBoundaries] {
        if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax]
            && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
          set in 1
        }
      }
      if {!$in || [$inst getGroup] eq "NULL"} {
        set all 0
      }
    }
    incr inside $all
  }
  lappend channel_counts "[$region getName] $inside"
  if {$inside < $channel_clusters} {
    incr channel_fail
  }
}
result [expr {[llength $channel_counts] > 0 && $channel_fail == 0}] "histogram channels" \
  "clusters inside each region, at least $channel_clusters: [join $channel_counts {, }]"

# -----------------------------------------------------------------------------
# Capacity at the register block
# -----------------------------------------------------------------------------

set sx 0.0
set sy 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
}
if {$count == 0} {
  result 0 "capacity" "no register of u_regs found"
} else {
  set gx [expr {$sx / $count}]
  set gy [expr {$sy / $count}]
  # The plan's table counts cells by master, so only unused cells are
  # counted here, whatever the rest of their cluster holds
  set near 0
  set have [dict create]
  dict for {cluster cells} $clusters {
    dict for {role inst} $cells {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $gx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $gy)}]
      if {[microns $d] <= $capacity_radius} {
        dict incr have [[$inst getMaster] getName]
      }
    }
    if {![dict exists $centres $cluster]} {
      continue
    }
    lassign [dict get $centres $cluster] cx cy
    if {[microns [expr {abs($cx - $gx) + abs($cy - $gy)}]] <= $capacity_radius} {
      incr near
    }
  }
  set short {}
  set counts {}
  dict for {master need} $capacity_need {
    set got [expr {[dict exists $have $master] ? [dict get $have $master] : 0}]
    lappend counts "[regsub {_ASAP7.*} $master {}] $got/$need"
    if {$got < $need} {
      lappend short $master
    }
  }
  result [expr {[llength $short] == 0}] "capacity" \
    [format "%d clusters within %.0f um of u_regs at (%.2f, %.2f), unused cells by master: %s" $near $capacity_radius \
      [microns $gx] [microns $gy] [join $counts {, }]]
}

if {$failures} {
  puts "check_spares: $failures checks failed"
  exit 1
}
puts "check_spares: all checks passed"
