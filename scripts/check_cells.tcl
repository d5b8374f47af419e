# =============================================================================
# check_cells.tcl
# Vt share and starting utilization of mim_top
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/start_utilization.tcl

set slvt_limit 0.28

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

# -----------------------------------------------------------------------------
# Vt share of the final netlist
# -----------------------------------------------------------------------------

# Fill, taps and decaps are no logic and are not counted
# Spare cells of revision 1.2 are counted apart: they serve a later metal
# change, not the specification's function
set counts  {}
set spares  0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)_ASAP7_75t_([A-Z]+)\s+(\S+)\s*\(} $line -> base suffix name]
      && ![regexp {^(FILLER|TAPCELL|DECAP)} $base]} {
    if {[string match spare_c* $name]} {
      incr spares
    } else {
      dict incr counts $suffix
    }
  }
}
close $netlist

set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
foreach {suffix name} {R RVT L LVT SL SLVT SRAM SRAM} {
  if {[dict exists $counts $suffix]} {
    puts [format "      %-6s %8d  %5.1f %%" $name [dict get $counts $suffix] [expr {100.0 * [dict get $counts $suffix] / $cells}]]
  }
}
if {$spares > 0} {
  puts [format "      %-6s %8d  not in the share" spare $spares]
}
set slvt  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {$cells ? double($slvt) / $cells : 1.0}]
result [expr {$cells > 0 && $share <= $slvt_limit}] "SLVT share" \
  [format "%d of %d standard cells, %.1f %%, limit %.0f %%" $slvt $cells [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]

# -----------------------------------------------------------------------------
# Starting utilization of the floorplan
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_FLOORPLAN)

set start_util [start_utilization $::env(CHECK_SYNTH)]
result [expr {abs($start_util - $target_utilization) <= $utilization_tolerance}] "starting utilization" \
  [format "%.2f %%, target %.0f %% within %.1f points" [expr {100.0 * $start_util}] \
    [expr {100.0 * $target_utilization}] [expr {100.0 * $utilization_tolerance}]]

# -----------------------------------------------------------------------------

if {$failures} {
  puts "check_cells: $failures checks failed"
  exit 1
}
puts "check_cells: all checks passed"
