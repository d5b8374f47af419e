# =============================================================================
# backend.tcl
# Settings and procedures of the stages after placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_slew_limit   60
set clock_slew_aim     48
set clock_skew_limit   25
set port_skew_limit    30
set clock_wire_layer   M5
set clock_buffer_distance 50
set sram_buffer        BUFx16f_ASAP7_75t_L
set sram_driver        BUFx12f_ASAP7_75t_L
set sram_buffer_offset 3.0

# The SRAM clock pins hang on the tree this many levels above the register
# leaves, so that they are clocked early by about that many stages
set sram_levels_up     4

set hold_margin        5
set setup_margin       0

# Percent of each slew and capacitance limit that the routed ECO keeps in
# hand, since the sign-off extraction reads a few ps more than the flow's
set eco_slew_margin    10
set eco_cap_margin     10

# The routed ECO aims this far past zero, and its hold repair keeps it, so
# the hold buffers' own wires cannot turn a thin setup path negative
set eco_setup_margin   10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set regfile_pin_band   0.15
set route_threads      8
set route_seed         0
set rcx_rules          $platform_dir/rcx_patterns.rules

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set klayout_tech       $platform_dir/KLayout/asap7.lyt
set final_dir          $block_dir/final

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

set fast_libs [string map {_SS_ _FF_} $slow_libs]

# Both corners in one session, with the typical SRAM views in each
proc open_corners {name} {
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
  read_db $::layout_dir/$name.odb
}

# Port budgets follow the tree once it is built. The SDC is read at most
# once after that in a session, because an input delay with a reference pin
# cannot be replaced.
proc read_stage_constraints {tree_built {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set ::clock_tree_built $tree_built
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc route_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::rcx_rules
}

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

proc is_clock_cell {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match ICG* $name] \
    || [string match HB* $name] || [string match CKINV* $name]}]
}

# Nets of the tree below a port, as {net level gated}, the port net at level 0
proc clock_nets {port} {
  set nets  {}
  set queue [list [list [[ord::get_db_block] findNet $port] 0 0]]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      lappend nets $item
      lassign $item net level gated
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm getIoType] ne "INPUT" || [$master isBlock] || ![is_clock_cell $master]} {
          continue
        }
        set through [expr {$gated || [string match ICG* [$master getName]]}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$level + 1}] $through]
          }
        }
      }
    }
    set queue $next
  }
  return $nets
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every pin on the tree below a port: drivers and loads of its nets
proc clock_pins {port} {
  set pins {}
  foreach item [clock_nets $port] {
    foreach iterm [[lindex $item 0] getITerms] {
      lappend pins [iterm_name $iterm]
    }
  }
  return [lsort -unique $pins]
}

# Worst slew over every pin of both trees, with the pins over the limit
proc clock_slew_check {file_name limit} {
  set out   [open $file_name w]
  set worst 0.0
  set over  0
  set count 0
  foreach port {core_clk pclk} {
    foreach name [clock_pins $port] {
      set slew  [get_property [get_pins $name] slew_max]
      set worst [expr {max($worst, $slew)}]
      incr count
      if {$slew > $limit} {
        puts $out [format "%-70s %8.1f" $name $slew]
        incr over
      }
    }
  }
  puts $out [format "%-24s %d" "clock pins" $count]
  puts $out [format "%-24s %.1f ps" "worst slew" $worst]
  puts $out [format "%-24s %d" "pins over $limit ps" $over]
  close $out
  return $over
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Setup and hold, worst and total, at each corner
proc timing_summary {file_name} {
  set out [open $file_name w]
  puts $out [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $out
  puts [exec cat $file_name]
}

# Cell count, SLVT share, utilization and buffers, in place_summary's form
proc cell_summary {file_name} {
  set cells    0
  set slvt     0
  set buffers  0
  set area     0.0
  set occupied 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match FILLER* $name]} {
      continue
    }
    set occupied [expr {$occupied + $size}]
    if {$name eq $::tap_master || [string match DECAP* $name]} {
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
    set area [expr {$area + $size}]
  }
  set core [[ord::get_db_block] getCoreArea]
  set out [open $file_name w]
  puts $out [format "%-24s %10d"        "standard cells" $cells]
  puts $out [format "%-24s %10.1f %%"   "SLVT share" [expr {100.0 * $slvt / $cells}]]
  puts $out [format "%-24s %10d"        "buffers" $buffers]
  puts $out [format "%-24s %10.1f um2"  "standard-cell area" $area]
  puts $out [format "%-24s %10.1f %%"   "utilization" [expr {100.0 * $occupied / ([microns [$core dx]] * [microns [$core dy]])}]]
  close $out
  puts [exec cat $file_name]
}
