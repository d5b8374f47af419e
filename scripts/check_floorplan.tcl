# =============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed or final mim_top
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/start_utilization.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set unit  [$tech getDbUnitsPerMicron]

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

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# -----------------------------------------------------------------------------
# Outline and starting utilization
# -----------------------------------------------------------------------------

set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
result [expr {abs($aspect - $die_aspect) <= 0.005 * $die_aspect}] outline \
  [format "%.2f x %.2f um, %.4f:1, target %.1f:1 within 0.5%%" $die_w $die_h $aspect $die_aspect]
result [expr {$die_w > $die_h}] "long edges" "north and south"

set start_util [start_utilization $::env(CHECK_NETLIST)]
result [expr {abs($start_util - $target_utilization) <= $utilization_tolerance}] "starting utilization" \
  [format "%.2f %%, target %.0f %% within %.1f points" [expr {100.0 * $start_util}] \
    [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]

# -----------------------------------------------------------------------------
# Macros: halos, keep-outs and pins facing their channel
# -----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 4 * $group_count}] "macro count" "[llength $macros] SRAMs"

# Side of a macro that holds its signal pins, from their placed shapes
proc pin_side {inst} {
  set box  [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [centre [$iterm getBBox]] x
    if {$x - [$box xMin] < [$box xMax] - $x} {
      incr west
    } else {
      incr east
    }
  }
  if {$west && !$east} {
    return west
  } elseif {$east && !$west} {
    return east
  }
  return mixed
}

# Free width from a macro edge to the next macro or the core edge
proc free_width {inst side} {
  global macros core
  set box [$inst getBBox]
  if {$side eq "east"} {
    set limit [$core xMax]
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMin] >= [$box xMax]} {
        set limit [expr {min($limit, [$obox xMin])}]
      }
    }
    return [um [expr {$limit - [$box xMax]}]]
  }
  set limit [$core xMin]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin] && [$obox xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$obox xMax])}]
    }
  }
  return [um [expr {[$box xMin] - $limit}]]
}

# The writer leaves soft placement blockages out of a DEF once nets have
# wires, so the pin keep-outs are judged on the placed DEF only
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set min_channel [expr {2.0 * $halo_x + $row_min_width}]
set halo_x_dbu  [expr {round($halo_x * $unit)}]
set halo_y_dbu  [expr {round($halo_y * $unit)}]
set keepout_dbu [expr {round($pin_keepout * $unit)}]

set facing   0
set haloed   0
set kept_out 0
set misses   {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set side [pin_side $inst]
  if {$side ne "mixed" && [free_width $inst $side] >= $min_channel} {
    incr facing
  } else {
    lappend misses "$name pins $side"
  }

  set clear 1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo_x_dbu && [$rbox xMax] > [$box xMin] - $halo_x_dbu
        && [$rbox yMin] < [$box yMax] + $halo_y_dbu && [$rbox yMax] > [$box yMin] - $halo_y_dbu} {
      set clear 0
    }
  }
  if {$clear} {
    incr haloed
  } else {
    lappend misses "$name halo"
  }

  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {$side eq "east"} {
      set reach [expr {[$bbox xMin] <= [$box xMax] && [$bbox xMax] >= [$box xMax] + $keepout_dbu}]
    } else {
      set reach [expr {[$bbox xMax] >= [$box xMin] && [$bbox xMin] <= [$box xMin] - $keepout_dbu}]
    }
    if {$reach && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {$covered} {
    incr kept_out
  } elseif {!$routed} {
    lappend misses "$name keep-out"
  }
}
result [expr {$facing == [llength $macros]}] "macro pins face channel" \
  "$facing of [llength $macros], channel at least [format %.2f $min_channel] um"
result [expr {$haloed == [llength $macros]}] "macro halos" \
  "$haloed of [llength $macros] free of rows within [format %.2f $halo_x] x [format %.2f $halo_y] um"
if {$routed} {
  puts [format "N/A   %-28s %s" "pin keep-outs" "no soft blockages in a routed DEF, judged on the placed one"]
} else {
  result [expr {$kept_out == [llength $macros]}] "pin keep-outs" \
    "$kept_out of [llength $macros] with a blockage [format %.2f $pin_keepout] um deep"
}
foreach miss $misses {
  puts "      $miss"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc port_edge {bterm} {
  global die
  lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] x y
  set distances [list \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
  set edge  ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set edge  $name
      set least $distance
    }
  }
  return [list $edge $x $y]
}

set expected {
  llr_*      south
  cb_*       north
  core_clk   north
  core_rst_n north
  apb_*      west
  pclk       west
  presetn    west
  mon_*      west
  scan_*     west
}
set placed 0
set wrong  {}
set lane_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [port_edge $bterm] edge x y
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      if {$edge eq $side} {
        incr placed
      } else {
        lappend wrong "$name on $edge"
      }
      break
    }
  }
  if {[regexp {^llr_data\[(\d+)\]$} $name -> bit]} {
    dict lappend lane_x llr:[expr {$bit / 64}] $x
  } elseif {[regexp {^cb_data\[(\d+)\]$} $name -> bit]} {
    dict lappend lane_x cb:[expr {$bit / 8}] $x
  }
  if {$name eq "core_clk" || $name eq "core_rst_n"} {
    set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    result [expr {$offset <= 0.05}] "$name position" [format "%.1f %% of the width from the centre" [expr {100.0 * $offset}]]
  }
}
result [expr {[llength $wrong] == 0}] "pin sides" "$placed ports on their edge"
foreach miss $wrong {
  puts "      $miss"
}

# Lane order: every bit of lane i lies west of every bit of lane i+1
foreach bus {llr cb} {
  set ordered 1
  set previous ""
  for {set lane 0} {[dict exists $lane_x $bus:$lane]} {incr lane} {
    set xs [dict get $lane_x $bus:$lane]
    if {$previous ne "" && [tcl::mathfunc::min {*}$xs] <= $previous} {
      set ordered 0
    }
    set previous [tcl::mathfunc::max {*}$xs]
  }
  result $ordered "$bus lane order" "$lane lanes, lane 0 at the west"
}

# -----------------------------------------------------------------------------
# Reserved M7 tracks and routing layers
# -----------------------------------------------------------------------------

set layer  [$tech findLayer $reserved_layer]
set half   [expr {[$layer getWidth] / 2}]
set spans  {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set spans [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
  }
}
set needed  0
set present 0
set index   0
set reserved_x {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % $reserved_period == $reserved_offset} {
    incr needed
    lappend reserved_x $x
    if {[dict exists $spans $x]} {
      lassign [dict get $spans $x] x0 x1
      if {$x0 <= $x - $half && $x1 >= $x + $half} {
        incr present
      }
    }
  }
  incr index
}
result [expr {$needed > 0 && $present == $needed}] "reserved $reserved_layer tracks" \
  "$present of $needed obstructed over the whole die height"

# No wire of any net may cross a reserved track
proc on_reserved {x_min x_max} {
  global reserved_x half
  set index [lsearch -bisect -integer $reserved_x [expr {$x_max + $half - 1}]]
  return [expr {$index >= 0 && [lindex $reserved_x $index] > $x_min - $half}]
}

set supply_hits 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [on_reserved [$box xMin] [$box xMax]]} {
        incr supply_hits
      }
    }
  }
}

# Signal wires of a routed DEF
set paths       [odb::dbWirePathItr]
set path        [odb::dbWirePath]
set piece       [odb::dbWirePathShape]
set signal_hits 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $layer && [on_reserved [$shape xMin] [$shape xMax]]} {
        incr signal_hits
      }
    }
  }
}
result [expr {$supply_hits + $signal_hits == 0}] "reserved tracks clear" \
  "$supply_hits supply shapes and $signal_hits signal wires on them"

# Sign-off holds the routed nets to M7; this holds the flow's own setting
lassign [split $signal_layers -] low high
set levels [list [[$tech findLayer $low] getRoutingLevel] [[$tech findLayer $high] getRoutingLevel]]
result [expr {[lindex $levels 0] >= 1 && [lindex $levels 1] <= [[$tech findLayer M7] getRoutingLevel]}] \
  "signal layers" "$signal_layers in the flow settings, within M1-M7"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst  [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan inputs and ports fed by a net, through buffers and inverters
proc scan_loads {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  for {set next 0} {$next < [llength $queue] && $next < 4096} {incr next} {
    set net [lindex $queue $next]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return [list $flops $ports]
}

# A spare register is used once a pin leaves its own cluster's tie nets or
# its QN is connected
proc spare_in_use {inst cluster} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] || [$net getName] ni [list ${cluster}_one ${cluster}_zero]} {
      return 1
    }
  }
  return 0
}

# Unused spare registers of revision 1.2 stay out of the chains with every
# input on their cluster's low tie. A used one must be in a chain, which is
# checked once the chains are traced.
set scan_flops   0
set spare_flops  0
set spare_unused 0
set spare_used   {}
set spare_fail   {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^(spare_c\d+)_reg\d+$} [$inst getName] -> cluster]} {
    incr spare_flops
    if {[spare_in_use $inst $cluster]} {
      lappend spare_used $inst
      continue
    }
    incr spare_unused
    foreach pin {CLK D SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [$net getName] ne "${cluster}_zero"} {
        lappend spare_fail "[$inst getName]/$pin"
      }
    }
    continue
  }
  incr scan_flops
}
if {$spare_flops > 0} {
  result [expr {[llength $spare_fail] == 0}] "spare registers" \
    "$spare_unused unused outside the chains, CLK, D, SE and SI on their cluster's low tie"
  foreach miss [lrange $spare_fail 0 9] {
    puts "      $miss"
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] "scan swap" "$scan_flops scan flops, $plain_flops without a scan twin"

set chain_count [expr {$core_chains + 1}]
set traced      {}
set in_chains   0
set chain_fail  {}
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set out ""
  while {$net ne "NULL" && [llength $flops] <= $chain_limit} {
    lassign [scan_loads $net] next ports
    if {[llength $next] > 1} {
      set out "a fork to [llength $next] flops"
      break
    }
    if {[llength $next] == 0} {
      set out $ports
      break
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set clocks {}
  foreach flop $flops {
    dict set clocks [clock_root [$flop findITerm CLK]] 1
  }
  set want [expr {$index == $apb_chain ? "pclk" : "core_clk"}]
  set last [lindex $flops end]
  set problems {}
  if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
    lappend problems "length [llength $flops]"
  }
  # The last flop may also drive a functional output, so the chain's own port
  # need only be among those it reaches
  if {[lsearch -exact $out "scan_out\[$index\]"] < 0} {
    lappend problems "ends at '[join $out]'"
  }
  if {[dict keys $clocks] ne [list $want]} {
    lappend problems "clocks [dict keys $clocks]"
  }
  if {$last ne "" && [string match $sync_first_pattern [$last getName]]} {
    lappend problems "ends on synchronizer [$last getName]"
  }
  if {[llength $problems]} {
    lappend chain_fail "chain $index: [join $problems {, }]"
  }
  set in_chains [expr {$in_chains + [llength $flops]}]
  lappend traced [list $index $want [llength $flops] $flops]
}
set lengths {}
foreach chain $traced {
  lappend lengths [lindex $chain 2]
}
result [expr {[llength $chain_fail] == 0}] "scan chains" \
  "$chain_count chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] (limit $chain_limit), one clock each, none ending on a synchronizer"
foreach miss $chain_fail {
  puts "      $miss"
}
set chain_flops [expr {$scan_flops + [llength $spare_used]}]
result [expr {$in_chains == $chain_flops}] "flops in chains" "$in_chains of $chain_flops"

# Every SE reaches scan_en through buffers and an even number of inverters.
# Repair also uses clock inverters (CKINVDC) in the enable tree.
set enable [[$block findBTerm scan_en] getNet]
set tied 0
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]
      || [regexp {^spare_c\d+_reg\d+$} [$inst getName]]} {
    continue
  }
  set net [$se getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {$kind ne "BUF" && $kind ne "HB"} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq $enable && $inversions % 2 == 0} {
    incr tied
  }
}
result [expr {$tied == $scan_flops}] "scan enable" "$tied of $scan_flops SE pins on scan_en"

# The chain file for the shift simulation matches the netlist, and each
# chain's length line matches its list
set file  [open $::env(CHECK_CHAINS)]
set lines [split [read $file] \n]
close $file
set listed   {}
set declared {}
set current  ""
set file_fail {}
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index clock length scan_in scan_out]} {
    set current $index
    dict set listed $current {}
    dict set declared $current $length
  } elseif {$line eq "" || [string match #* $line]} {
    continue
  } elseif {$current eq "" || [string match "chain *" $line]} {
    lappend file_fail "unparsed line '$line'"
  } else {
    dict lappend listed $current $line
  }
}
dict for {index length} $declared {
  set count [llength [dict get $listed $index]]
  if {$count != $length || $length > $chain_limit} {
    lappend file_fail "chain $index: length line $length, $count listed, limit $chain_limit"
  }
}
set same [expr {[llength $file_fail] == 0 && [dict size $listed] == [llength $traced]}]
foreach chain $traced {
  lassign $chain index clock length flops
  set names {}
  foreach flop $flops {
    lappend names [string map {\\ ""} [$flop getName]]
  }
  if {![dict exists $listed $index] || [dict get $listed $index] ne $names} {
    set same 0
    lappend file_fail "chain $index: order differs from the layout"
  }
}
result $same "chain file" "order of every chain as in the layout, length lines as listed"
foreach miss [lrange $file_fail 0 9] {
  puts "      $miss"
}

# -----------------------------------------------------------------------------
# Used spare registers
# -----------------------------------------------------------------------------

# Flop or scan_in port behind a scan net, through buffers and inverters,
# with the number of inversions on the way
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "QN" && [string match SDF* $master]} {
      return [list [$inst getName] $inversions]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      return ""
    }
    if {$kind eq "INV" || $kind eq "CKINV"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Clock port behind a clock-tree buffer, through buffers, inverters and
# clock gates but never through a register
proc tree_root {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# A used spare register sits in a chain: SE on the scan_en buffers, SI fed
# by the flop ahead or the scan_in port, QN feeding the flop behind or the
# scan_out port, through buffers or inverter pairs, and CLK on a leaf of
# the core_clk tree. Its place in the chain file is held by the check above.
set position [dict create]
foreach chain $traced {
  lassign $chain index clock length flops
  for {set place 0} {$place < $length} {incr place} {
    dict set position [[lindex $flops $place] getName] [list $index $place]
  }
}
set used_fail {}
foreach inst $spare_used {
  set name [$inst getName]
  set problems {}

  if {![dict exists $position $name]} {
    lappend problems "in no chain"
  } else {
    lassign [dict get $position $name] index place
    set flops [lindex $traced $index 3]
    set ahead [expr {$place == 0 ? "scan_in\[$index\]" : [[lindex $flops [expr {$place - 1}]] getName]}]
    lassign [scan_source [[$inst findITerm SI] getNet]] source inversions
    if {$source ne $ahead || $inversions % 2} {
      lappend problems "SI from '$source' with $inversions inversions, not from $ahead"
    }
    if {$place == [llength $flops] - 1} {
      set behind "scan_out\[$index\]"
      set net [[$block findBTerm $behind] getNet]
    } else {
      set behind [[lindex $flops [expr {$place + 1}]] getName]
      set net [[[lindex $flops [expr {$place + 1}]] findITerm SI] getNet]
    }
    lassign [scan_source $net] source inversions
    if {$source ne $name || $inversions % 2} {
      lappend problems "$behind fed from '$source' with $inversions inversions"
    }
  }

  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $enable} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    lappend problems "SE not on the scan_en buffers"
  }

  set net [[$inst findITerm CLK] getNet]
  set leaf 0
  if {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]
        && [tree_root [$driver getInst]] eq "core_clk"} {
      set leaf 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
          set leaf 0
        }
      }
    }
  }
  if {!$leaf} {
    lappend problems "CLK on '[expr {$net eq "NULL" ? "" : [$net getName]}]', not a core_clk leaf"
  }

  if {[llength $problems]} {
    lappend used_fail "$name: [join $problems {, }]"
  }
}
if {$spare_flops > 0} {
  result [expr {[llength $used_fail] == 0}] "used spare registers" \
    "[llength $spare_used] used, each in a chain on scan_en with CLK on a core_clk leaf"
  foreach miss [lrange $used_fail 0 9] {
    puts "      $miss"
  }
}

# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
