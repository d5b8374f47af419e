# =============================================================================
# cts.tcl
# Clock trees and repair after the tree of mim_top
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 6_place
read_stage_constraints 0
route_layers

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The SRAM clock pins leave the register tree while it is built and are hung
# on it higher up afterwards. Left on it, the tree builder clocks them with
# the registers and hold into the SRAMs at FF takes delay buffers on every
# address and data pin.
set sram_pins {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk"

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------

run_hook cts_setup

# Buffers only, so that every tree net has the polarity of the port and the
# SRAM branch can start from any of them
clock_tree_synthesis -max_slew $clock_slew_aim -max_skew $clock_skew_limit -no_inverters \
  -distance_between_buffers $clock_buffer_distance

# -----------------------------------------------------------------------------
# Early SRAM branch
# -----------------------------------------------------------------------------

# Level of the ungated tree that drives most registers, and the trunk nets,
# which drive clock buffers alone
set leaf_count [dict create]
set trunk_nets [dict create]
foreach item [clock_nets core_clk] {
  lassign $item net level gated
  if {$gated} {
    continue
  }
  set trunk 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict incr leaf_count $level
    }
    if {![string match BUF* [$master getName]]} {
      set trunk 0
    }
  }
  if {$trunk && $level > 0} {
    dict lappend trunk_nets $level $net
  }
}
set leaf_level [lindex [dict keys $leaf_count] 0]
dict for {level count} $leaf_count {
  if {$count > [dict get $leaf_count $leaf_level]} {
    set leaf_level $level
  }
}
set tap_level [expr {max(1, $leaf_level - $sram_levels_up)}]

set taps {}
foreach net [dict get $trunk_nets $tap_level] {
  lassign [[$net getFirstOutput] getAvgXY] found x y
  lappend taps [list $net $x $y]
}

# Each SRAM gets two buffers: a driver beside the nearest trunk net of the
# tap level and a receiver at its clock pins. A macro clock pin loads 25 fF,
# which must not hang at the end of a long wire or on a tree net.
set sram_groups [dict create]
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {name pins} $sram_groups {
  set inst [[lindex $pins 0] getInst]
  lassign [[lindex $pins 0] getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach tap $taps {
    lassign $tap net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      lassign $tap best bx by
      set best_distance $distance
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }

  # Receiver just outside the halo on the pin edge
  set box [$inst getBBox]
  if {$px < ([$box xMin] + [$box xMax]) / 2} {
    set rx [expr {[microns $px] - $sram_buffer_offset}]
  } else {
    set rx [expr {[microns $px] + $sram_buffer_offset}]
  }
  set receiver [insert_buffer -buffer_cell $sram_buffer -load_pins [lmap iterm $pins {iterm_name $iterm}] \
    -location [list $rx [microns $py]] -buffer_name sram_clk_receiver -net_name sram_clk]
  insert_buffer -buffer_cell $sram_driver -load_pins [list [get_full_name $receiver]/A] \
    -location [list [microns $bx] [microns $by]] -buffer_name sram_clk_driver -net_name sram_clk_trunk
  puts [format "cts: %s from %s, %.1f um" $name [$best getName] [microns $best_distance]]
}
puts "cts: register leaves at level $leaf_level, SRAM branch from level $tap_level"
detailed_placement

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock slew at SS
# -----------------------------------------------------------------------------

set over [clock_slew_check $report_dir/cts_slew.rpt $clock_slew_limit]
puts [exec cat $report_dir/cts_slew.rpt]
if {$over > 0} {
  error "cts: $over clock pins over $clock_slew_limit ps at SS"
}

# -----------------------------------------------------------------------------
# Repair with the tree
# -----------------------------------------------------------------------------

read_stage_constraints 1
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 7_cts

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

report_cts -out_file $report_dir/cts_tree.rpt
cell_summary $report_dir/cts_summary.rpt
timing_summary $report_dir/cts_timing.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/cts_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 >> $report_dir/cts_paths.rpt

set out [open $report_dir/cts_clock.rpt w]
foreach corner {slow fast} {
  with_output_to_variable text [list report_clock_skew -setup -scenes $corner -digits 1]
  puts $out $text
}

# Late arrival at SS and early at FF, of the registers against the SRAMs
# and the registers on port paths
set late  {}
set early {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $ref] || [string match ICG* $ref]} {
    continue
  }
  lappend late  [get_property $pin arrival_max_rise]
  lappend early [get_property $pin arrival_min_rise]
}
set registers  [llength $late]
set late_mean  [expr {[tcl::mathop::+ {*}$late] / $registers}]
set early_mean [expr {[tcl::mathop::+ {*}$early] / $registers}]
puts $out [format "%-60s %10s %10s" "core_clk register leaves ($registers)" "SS late" "FF early"]
puts $out [format "%-60s %10.1f %10.1f" "earliest arrival" [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]]
puts $out [format "%-60s %10.1f %10.1f" "mean arrival" $late_mean $early_mean]
puts $out [format "%-60s %10.1f %10.1f" "latest arrival" [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$early]]
puts $out ""
puts $out [format "%-60s %10s %10s %10s %10s" "SRAM clock pin" "SS late" "FF early" "SS early" "FF early"]
puts $out [format "%-60s %10s %10s %10s %10s" "" "" "" "by" "by"]
foreach iterm $sram_pins {
  set pin   [get_pins [iterm_name $iterm]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [format "%-60s %10.1f %10.1f %10.1f %10.1f" [iterm_name $iterm] $late $early \
    [expr {$late_mean - $late}] [expr {$early_mean - $early}]]
}
puts $out ""
puts $out [format "%-24s %8s %10s %10s" "port registers" count "SS min-mean" "SS max-mean"]
foreach {group ports direction} {llr llr_* from cb cb_* from mon mon_* to} {
  if {$direction eq "from"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  set low  1e9
  set high -1e9
  set count 0
  foreach cell $cells {
    set clock_pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set late [get_property $clock_pin arrival_max_rise]
    set low  [expr {min($low, $late - $late_mean)}]
    set high [expr {max($high, $late - $late_mean)}]
    incr count
  }
  puts $out [format "%-24s %8d %10.1f %10.1f" $group $count $low $high]
}
close $out
puts [exec cat $report_dir/cts_clock.rpt]

run_hook cts_report
