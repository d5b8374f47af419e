# =============================================================================
# sram_hold.tcl
# Hold repair at the gated histogram SRAM inputs
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/17_sram_gates.odb
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set stage_cells [dict create]
foreach inst [$block getInsts] {
  dict set stage_cells [$inst getName] 1
}
set start_places [cell_places]

extract_routed
timing_summary $report_dir/sram_hold_before.rpt

# -----------------------------------------------------------------------------
# SRAM inputs short of hold at FF
# -----------------------------------------------------------------------------

# The gate and its buffer clock each SRAM about 19 ps later at FF than in
# 1.3, so the inputs with the least hold slack fall short. Only their nets
# are opened to the repair.
set short_pins {}
set free_nets  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set sram [get_full_name [get_cells [$inst getName]]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins $sram/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if {$slack < $hold_margin} {
      lappend short_pins [list [get_full_name $pin] $slack]
      dict set free_nets [$net getName] $net
    }
  }
}
puts "hold: [llength $short_pins] SRAM inputs under $hold_margin ps on [dict size $free_nets] nets"

set out [open $report_dir/sram_hold_pins.txt w]
puts $out "# SRAM inputs under the hold margin at FF before repair, written by eco/sram_hold.tcl"
foreach entry [lsort -real -index 1 $short_pins] {
  puts $out [format "%-70s %7.1f" {*}$entry]
}
close $out

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}

# Every cell of the stage is locked, since the repair's own legalization
# otherwise shifts neighbours of a new buffer by a site. Only the cells of
# this repair move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin
release_untouched

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $stage_cells [$inst getName]]} {
    lappend added $inst
  }
}
# The repair's own names are renumbered, so that the frozen check can name
# the cells and nets of this revision alone
set number 0
foreach inst $added {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  $inst rename sram_hold_$number
  [$output getNet] rename sram_hold_net_$number
  incr number
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_unmoved $start_places
connect_supplies

# Nets that the repair split lose their wires before the route
set rerouted [dict values $free_nets]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend rerouted $net
    }
  }
}
foreach net [lsort -unique $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/sram_hold_drc.rpt -or_seed $route_seed -verbose 1

save_stage 18_sram_hold

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco

set out [open $report_dir/sram_hold_cells.txt w]
puts $out "# Hold cells of revision 1.4, written by eco/sram_hold.tcl"
foreach inst $added {
  puts $out [format "%-32s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $out
puts "hold: [llength $added] cells added"

extract_routed
timing_summary $report_dir/sram_hold_timing.rpt
