# =============================================================================
# views_lef.tcl
# Abstract LEF of mim_top for the chip
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_stage 11_finish

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set views_dir $block_dir/views
file mkdir $views_dir $final_dir

# LEF rectangle from the die origin
proc lef_rect {x0 y0 x1 y1} {
  set die $::die
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" \
    [microns [expr {$x0 - [$die xMin]}]] [microns [expr {$y0 - [$die yMin]}]] \
    [microns [expr {$x1 - [$die xMin]}]] [microns [expr {$y1 - [$die yMin]}]]]
}

# -----------------------------------------------------------------------------
# Abstract with every used layer blocked
# -----------------------------------------------------------------------------

set abstract $views_dir/$top.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

set in   [open $abstract]
set text [read $in]
close $in

if {![regexp -indices "\n  OBS\n(.*?)\n  END\nEND $top\n" $text -> body]} {
  error "no obstruction section in $abstract"
}
lassign $body body_start body_end

# Obstruction lines as written, by layer
set layers {}
foreach line [split [string range $text $body_start $body_end] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    dict set layers $layer_name {}
  } elseif {[string trim $line] ne ""} {
    dict lappend layers $layer_name $line
  }
}

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------

# Each reserved obstruction of the block is opened with one spacing on either
# side. The block's wires on the neighbouring tracks stand exactly that far
# from it, so a minimum-width wire of the chip fits on the track. The rule
# width keeps the wide-metal spacing of the large pieces off that slot.
set reserved [$tech findLayer $reserved_layer]
set spacing  [$reserved getSpacing]
set slots {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer
      && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend slots [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
}
set slots [lsort -integer -index 0 $slots]

set lines {}
set x [$die xMin]
foreach slot $slots {
  lassign $slot left right
  if {$left > $x} {
    lappend lines [lef_rect $x [$die yMin] $left [$die yMax]]
  }
  set x [expr {max($x, $right)}]
}
if {$x < [$die xMax]} {
  lappend lines [lef_rect $x [$die yMin] [$die xMax] [$die yMax]]
}
dict set layers $reserved_layer $lines

# -----------------------------------------------------------------------------
# Supply straps above the routing layers
# -----------------------------------------------------------------------------

# M8 straps are obstructions, M9 straps are the supply pins and need none
set lines {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
        lappend lines [lef_rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
dict set layers M8 $lines
dict unset layers M9

# -----------------------------------------------------------------------------
# Final LEF
# -----------------------------------------------------------------------------

set obstructions {}
dict for {layer_name lines} $layers {
  if {$layer_name eq $reserved_layer} {
    lappend obstructions [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [microns [$reserved getWidth]]]
  } else {
    lappend obstructions "    LAYER $layer_name ;"
  }
  lappend obstructions {*}$lines
}

set out [open $final_dir/$top.lef w]
puts -nonewline $out [string range $text 0 [expr {$body_start - 1}]]
puts -nonewline $out [join $obstructions \n]
puts -nonewline $out [string range $text [expr {$body_end + 1}] end]
close $out

puts [format "%-24s %d" "open $reserved_layer tracks" [llength $slots]]
puts [format "%-24s %d" "M8 straps" [llength [dict get $layers M8]]]
