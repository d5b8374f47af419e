# =============================================================================
# stitch.tcl
# Scan chain stitching by location
# =============================================================================

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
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

proc net_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Deletes a net that drives nothing, with the logic that only served it
proc remove_dead_logic {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_sync_first {inst} {
  return [string match $::sync_first_pattern [$inst getName]]
}

# A chain runs east along the lower half of its stripe and back west along
# the upper half, so both of its ports sit on the west edge
proc serpentine {flops} {
  set by_y  [lsort -integer -index 2 $flops]
  set half  [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A chain never ends on a synchronizer's first stage: such a flop changes
# place with the one before it
proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [is_sync_first [lindex $chain $last]]} {
    set previous [lindex $chain [expr {$last - 1}]]
    lset chain [expr {$last - 1}] [lindex $chain $last]
    lset chain $last $previous
    incr last -1
  }
  return $chain
}

proc stitch_chain {chain index buffer_master} {
  set block [ord::get_db_block]
  set first [lindex $chain 0]
  [$first findITerm SI] connect [net_of [$block findBTerm scan_in\[$index\]]]
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set driver [lindex $chain [expr {$position - 1}]]
    [[lindex $chain $position] findITerm SI] connect [output_net $driver QN]
  }

  # The RTL ties the port low: its old driver goes, and a buffer on the
  # last flop drives the port, to keep the port load off the flop
  set port [$block findBTerm scan_out\[$index\]]
  set old  [$port getNet]
  $port disconnect
  if {$old ne "NULL"} {
    remove_dead_logic $old
  }
  set name scan_out\[$index\]
  if {[$block findNet $name] ne "NULL"} {
    set name scan_out_$index
  }
  set out_net [odb::dbNet_create $block $name]
  $port connect $out_net
  set last   [lindex $chain end]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect [output_net $last QN]
  [$buffer findITerm Y] connect $out_net
  lassign [location $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_scan {chain_file} {
  global core_chains apb_chain chain_limit
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $::scan_out_buffer]

  set core_flops {}
  set apb_flops  {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [location $inst] x y
    switch -- $root {
      core_clk { lappend core_flops [list $inst $x $y] }
      pclk     { lappend apb_flops  [list $inst $x $y] }
      default  { error "stitch: [$inst getName] has no clock from a port ($root)" }
    }
  }

  # Stripes of equal flop count, from south to north
  set chains {}
  set by_y [lsort -integer -index 2 $core_flops]
  set size [expr {int(ceil(double([llength $by_y]) / $core_chains))}]
  for {set index 0} {$index < $core_chains} {incr index} {
    set stripe [lrange $by_y [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    lappend chains [list $index core_clk [fix_end [serpentine $stripe]]]
  }
  lappend chains [list $apb_chain pclk [fix_end [serpentine $apb_flops]]]

  set file [open $chain_file w]
  puts $file "# Scan chains of mim_top, written by the layout's stitch step"
  puts $file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then the flops from scan_in on."
  puts $file "# Every stage shifts from QN to SI, so each flop inverts the data."
  foreach entry $chains {
    lassign $entry index clock flops
    if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
      close $file
      error "stitch: chain $index has [llength $flops] flops, outside 1 to $chain_limit"
    }
    stitch_chain $flops $index $buffer
    puts $file "chain $index $clock [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $flops {
      puts $file [string map {\\ ""} [$inst getName]]
    }
  }
  close $file
  return [llength $chains]
}
