# =============================================================================
# views_check_lef.tcl
# Read-back check of the abstract LEF
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
read_lef $block_dir/final/$top.lef

set master [[ord::get_db] findMaster $top]
set width  [$master getWidth]
set height [$master getHeight]
set failures {}

# -----------------------------------------------------------------------------
# Pins by edge and layer
# -----------------------------------------------------------------------------

set signal_pins 0
set edges    [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        dict incr supplies "[$mterm getName] $layer_name"
        continue
      }
      set edge inside
      if {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box yMax] == $height} {
        set edge north
      }
      dict incr edges "$edge $layer_name"
    }
  }
  if {$type ne "POWER" && $type ne "GROUND"} {
    incr signal_pins
  }
}
if {[llength [dict filter $edges key "inside *"]]} {
  lappend failures "signal pin shapes away from the edges"
}

# -----------------------------------------------------------------------------
# Obstructions and open reserved tracks
# -----------------------------------------------------------------------------

set pieces [dict create]
set reserved_boxes {}
set rule_widths {}
foreach box [$master getObstructions] {
  set layer_name [[$box getTechLayer] getName]
  dict incr pieces $layer_name
  if {$layer_name eq $reserved_layer} {
    lappend reserved_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    lappend rule_widths [$box getDesignRuleWidth]
  }
}

# Gaps between the M7 pieces, each over the full height
set slots {}
set x 0
foreach box [lsort -integer -index 0 $reserved_boxes] {
  lassign $box left right bottom top_edge
  if {$bottom != 0 || $top_edge != $height} {
    lappend failures "$reserved_layer piece short of the full height at x = [microns $left]"
  }
  if {$left > $x} {
    lappend slots [list $x $left]
  }
  set x [expr {max($x, $right)}]
}
if {$x < $width} {
  lappend slots [list $x $width]
}

set layer   [[ord::get_db_tech] findLayer $reserved_layer]
set pitch   [$layer getPitch]
set opening [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
set widths  {}
set steps   {}
set previous {}
foreach slot $slots {
  lassign $slot left right
  lappend widths [expr {$right - $left}]
  set centre [expr {($left + $right) / 2.0}]
  if {$previous ne ""} {
    lappend steps [expr {round($centre - $previous)}]
  }
  set previous $centre
}

# The slot at the die edge is clipped, so only inner slots set the width
set inner_widths [lsort -unique -integer [lrange $widths 1 end-1]]
set steps        [lsort -unique -integer [lrange $steps 1 end-1]]
if {$inner_widths ne [list $opening]} {
  lappend failures "open $reserved_layer widths [lmap w $inner_widths {microns $w}] um, expected [microns $opening]"
}
if {$steps ne [list [expr {$reserved_period * $pitch}]]} {
  lappend failures "open $reserved_layer steps [lmap s $steps {microns $s}] um, expected [microns [expr {$reserved_period * $pitch}]]"
}

# Inner slots centred on the reserved tracks of the final DEF
set def [open $block_dir/final/$top.def]
while {[gets $def line] >= 0} {
  if {[regexp "^TRACKS X (\\d+) DO \\d+ STEP (\\d+) LAYER $reserved_layer " $line -> origin step]} {
    break
  }
}
close $def
set misplaced 0
foreach slot [lrange $slots 1 end-1] {
  set index [expr {(([lindex $slot 0] + [lindex $slot 1]) / 2 - $origin) / double($step)}]
  if {$index != round($index) || round($index) % $reserved_period != $reserved_offset} {
    incr misplaced
  }
}
if {$misplaced} {
  lappend failures "$misplaced open $reserved_layer tracks off the reserved tracks"
}

set rpt [open $report_dir/reserve.rpt]
regexp -line {^reserved\s+(\d+)} [read $rpt] -> reserved_count
close $rpt
if {[llength $slots] != $reserved_count} {
  lappend failures "[llength $slots] open $reserved_layer tracks against $reserved_count reserved"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set out [open $report_dir/views_lef.rpt w]
puts $out [format "%-28s %s" "macro" $top]
puts $out [format "%-28s %.3f x %.3f um" "size" [microns $width] [microns $height]]
puts $out [format "%-28s %d" "signal pins" $signal_pins]
foreach key [lsort [dict keys $edges]] {
  puts $out [format "%-28s %d" "  shapes $key" [dict get $edges $key]]
}
foreach key [lsort [dict keys $supplies]] {
  puts $out [format "%-28s %d" "supply shapes $key" [dict get $supplies $key]]
}
foreach key [lsort -dictionary [dict keys $pieces]] {
  puts $out [format "%-28s %d" "obstructions $key" [dict get $pieces $key]]
}
puts $out [format "%-28s %d" "open $reserved_layer tracks" [llength $slots]]
puts $out [format "%-28s %d" "reserved in reserve.rpt" $reserved_count]
puts $out [format "%-28s %d" "open tracks off the grid" $misplaced]
puts $out [format "%-28s %s um" "$reserved_layer rule width" [join [lmap w [lsort -unique -integer $rule_widths] {microns $w}]]]
puts $out [format "%-28s %s um" "open width" [join [lmap w $inner_widths {microns $w}]]]
puts $out [format "%-28s %s um" "open step" [join [lmap s $steps {microns $s}]]]
puts $out [format "%-28s %s" "result" [expr {[llength $failures] ? "FAIL" : "pass"}]]
foreach failure $failures {
  puts $out "  $failure"
}
close $out
puts [exec cat $report_dir/views_lef.rpt]

if {[llength $failures]} {
  exit 1
}
