# =============================================================================
# common.tcl
# Queries and bookkeeping shared by the ECO stages
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow backend.tcl]

set eco_dir        [file dirname [file normalize [info script]]]
set start_db       $::env(ECO_START)
set start_cells    $report_dir/eco_start_cells.txt

# A leaf of the clock tree takes at most as many sinks as the fullest leaf
# that the tree builder made, so that its slew stays within the tree's own
set leaf_sink_limit 53

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

# Both corners in one session, as in the layout stages, from any database
proc open_database {path} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
  read_db $path
}

# -----------------------------------------------------------------------------
# Registers and nets by name
# -----------------------------------------------------------------------------

# Registers keep their RTL names with a suffix of the mapped cell, such as
# u_regs.err_threshold[3]$_SDFFE_PP1P_, so they are looked up without it
proc register_table {} {
  set table [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    dict set table [string map {\\ ""} [regsub {\$.*$} [$inst getName] ""]] $inst
  }
  return $table
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# -----------------------------------------------------------------------------
# New and touched objects
# -----------------------------------------------------------------------------

proc read_start_cells {} {
  set names [dict create]
  set in [open $::start_cells]
  foreach name [split [read $in] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $in
  return $names
}

proc new_cells {} {
  set start [read_start_cells]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Signal nets that reach a pin of a new cell. Clock and supply nets are
# left to the tree and the grid.
proc touched_nets {} {
  set nets [dict create]
  foreach inst [new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clknet_* [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Repair may act only on the new cells and the touched nets: every other
# instance and net is held as it is
proc hold_untouched {} {
  set free [dict create]
  foreach net [touched_nets] {
    dict set free [$net getName] 1
  }
  set new [dict create]
  foreach inst [new_cells] {
    dict set new [$inst getName] 1
  }
  set held_nets  0
  set held_cells 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $free [$net getName]]} {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new [$inst getName]]} {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  puts [format "eco: %d cells and %d nets held, %d new cells and %d nets free" \
    $held_cells $held_nets [dict size $new] [dict size $free]]
}

proc release_untouched {} {
  foreach net [[ord::get_db_block] getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
}

# Legalizes the new cells into free sites: every cell of the start is locked
# in place for the placer and gets its own status back afterwards
proc place_new_cells {} {
  set new [dict create]
  foreach inst [new_cells] {
    dict set new [$inst getName] 1
  }
  set restore {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend restore $inst
    }
  }
  detailed_placement
  foreach inst $restore {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every start cell must lie where it lay: a moved cell stops the stage
proc check_unmoved {places} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      continue
    }
    if {[dict get $places $name] ne [$inst getLocation]} {
      puts "eco: $name moved from [dict get $places $name] to [$inst getLocation]"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved start cells moved"
  }
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

# Router check, in the form that the route gate reads
proc route_report {stage} {
  set ::route_stage      $stage
  set ::route_violations "not checked"
  set ::wiring_faults    "not checked"
  run_hook route_check
  set report [open $::report_dir/${stage}_route.rpt w]
  puts $report [format "%-24s %s" "router violations" $::route_violations]
  puts $report [format "%-24s %s" "wiring faults" $::wiring_faults]
  close $report
  puts [exec cat $::report_dir/${stage}_route.rpt]
}
