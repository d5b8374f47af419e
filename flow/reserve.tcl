# =============================================================================
# reserve.tcl
# Reserved M7 tracks for the chip's buses
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set grid  [$block findTrackGrid $layer]
set die   [$block getDieArea]
set half  [expr {[$layer getWidth] / 2}]

# Obstructions one wire wide on every third track, over the whole die
set reserved 0
set index    0
foreach x [$grid getGridX] {
  if {$index % $reserved_period == $reserved_offset} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
    incr reserved
  }
  incr index
}

set report [open $report_dir/reserve.rpt w]
puts $report [format "%-20s %s"  "layer" $reserved_layer]
puts $report [format "%-20s %d"  "tracks" $index]
puts $report [format "%-20s %d"  "reserved" $reserved]
puts $report [format "%-20s %.3f" "reserved share" [expr {double($reserved) / $index}]]
close $report
puts [exec cat $report_dir/reserve.rpt]

save_stage 2_reserve
