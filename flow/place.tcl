# =============================================================================
# place.tcl
# Placement and scan stitching of mim_top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stitch.tcl

open_stage 5_scan
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

run_hook place_setup

# -----------------------------------------------------------------------------
# Histogram channels
# -----------------------------------------------------------------------------

# Over the histogram SRAMs the only horizontal layer is M6, so a cell that
# reaches an SRAM's pins from behind or below the macro sends its net across
# the macro to the pin column. Every cell on the signal nets of a pair's two
# SRAMs is kept in the pair's channel, with the readout's count register of
# that pair's slot, so that the select between the two copies stays there
# too. The regions are inclusive, so other logic may share the channels.
set block   [ord::get_db_block]
set pairs   [dict create]
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set copy [loop_index [$sram getName] g_copy]
  dict lappend pairs [expr {$copy % $group_count}] $sram
}

set counts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_hist_readout\.bin_count\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend counts [expr {$bit / 32}] $inst
  }
}

set fenced 0
dict for {pair srams} $pairs {
  set x0 {}
  set x1 {}
  foreach sram $srams {
    set box [$sram getBBox]
    if {[$sram getOrient] eq "MY"} {
      set x0 [$box xMax]
    } else {
      set x1 [$box xMin]
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
  }
  set region [odb::dbRegion_create $block hist_channel_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region hist_channel_$pair]

  set members [dict get $counts $pair]
  foreach sram $srams {
    foreach pin [$sram getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fence_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} {
          lappend members $inst
        }
      }
    }
  }
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr fenced
    }
  }
}
puts "place: $fenced cells kept in the histogram channels"

# -----------------------------------------------------------------------------
# Global placement and scan stitching
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

file mkdir $block_dir/scan
set chains [stitch_scan $block_dir/scan/chains.txt]
puts "place: $chains scan chains stitched"
global_connect

global_placement -timing_driven -density $place_density -incremental

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

# Without its functional case value for a moment, so that repair gives
# scan_en a buffer tree and a port buffer like every other input
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
check_placement -verbose

save_stage 6_place

# -----------------------------------------------------------------------------
# Timing at the slow corner
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set cells    0
set slvt     0
set taps     0
set area     0.0
set occupied 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set occupied [expr {$occupied + $size}]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getName] eq $tap_master} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + $size}]
}
set core [[ord::get_db_block] getCoreArea]
set summary [open $report_dir/place_summary.rpt w]
puts $summary [format "%-24s %10d"        "standard cells" $cells]
puts $summary [format "%-24s %10.1f %%"   "SLVT share" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-24s %10d"        "taps and end caps" $taps]
puts $summary [format "%-24s %10.1f um2"  "standard-cell area" $area]
puts $summary [format "%-24s %10.1f %%"   "utilization" [expr {100.0 * $occupied / ([microns [$core dx]] * [microns [$core dy]])}]]
puts $summary [format "%-24s %10.1f ps"   "worst setup slack" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.1f ps"   "total negative slack" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.1f ps"   "worst hold slack" [sta::worst_slack -min]]
close $summary
puts [exec cat $report_dir/place_summary.rpt]

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report_dir/place_timing.rpt

# Worst path of each of the worst endpoints, with where its time goes. A path
# that starts or ends at an SRAM is put down to the macro pin, one whose wires
# take over a third of its delay to the wire, any other to its logic depth.
proc path_causes {file_name count} {
  set out [open $file_name w]
  puts $out [join {slack_ps levels cell_ps wire_ps cause startpoint endpoint} \t]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set levels 0
    set cell 0.0
    set wire 0.0
    set previous ""
    set macro 0
    foreach point [get_property $path_end points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {![get_property $pin is_port] && [string match $::macro_pattern [get_property [get_property $pin instance] ref_name]]} {
        set macro 1
      }
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
          set cell [expr {$cell + $step}]
          incr levels
        } else {
          set wire [expr {$wire + $step}]
        }
      }
      set previous $arrival
    }
    if {$macro} {
      set cause "macro pin"
    } elseif {$wire > ($cell + $wire) / 3.0} {
      set cause wire
    } else {
      set cause "logic depth"
    }
    puts $out [join [list [format %.1f $slack] $levels [format %.1f $cell] [format %.1f $wire] $cause \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
  }
  close $out
}
path_causes $report_dir/place_paths.tsv 100

run_hook place_report

# -----------------------------------------------------------------------------
# Utilization by region
# -----------------------------------------------------------------------------

set regions [floorplan_regions]
set report [open $report_dir/place_regions.rpt w]
puts $report [format "%-16s %10s %10s %8s" region cells_um2 free_um2 util_%]
dict for {name box} $regions {
  lassign [region_usage $box] cells free
  puts $report [format "%-16s %10.1f %10.1f %8.1f" $name $cells $free [expr {100.0 * $cells / max($free, 1.0)}]]
}
close $report

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
