# =============================================================================
# ir.tcl
# Early static IR drop on the placed grid
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_place

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The platform gives M8 and M9 no resistance: take sign-off's sheet value
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The grid budget over the core, with each SRAM at its access power and the
# rest spread over the standard cells by area
set core_mm2  [expr {[microns [$core dx]] * [microns [$core dy]] * 1e-6}]
set total_w   [expr {$power_density * $core_mm2}]
set macro_w   0.0
set cell_um2  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeram7_64x256    { set macro_w [expr {$macro_w + $lb_sram_mw * 1e-3}] }
    fakeregfile_128x64 { set macro_w [expr {$macro_w + $hist_sram_mw * 1e-3}] }
    default {
      set cell_um2 [expr {$cell_um2 + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
set cell_w_um2 [expr {($total_w - $macro_w) / $cell_um2}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeram7_64x256    { set power [expr {$lb_sram_mw * 1e-3}] }
    fakeregfile_128x64 { set power [expr {$hist_sram_mw * 1e-3}] }
    default {
      set power [expr {$cell_w_um2 * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Each rail has bumps on a square pitch, VSS offset by half a pitch in both
# directions. A bump feeds the M9 straps under its whole pad, and one whose
# centre lies on the die feeds it over the part of the pad that does.
proc write_bumps {file_name x0 y0 volts} {
  global bump_pitch bump_pad die
  set out   [open $file_name w]
  set count 0
  for {set x $x0} {$x <= [microns [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y <= [microns [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
      puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $bump_pad $volts]
      incr count
    }
  }
  close $out
  return $count
}

set supply 0.7
set vdd_bumps [write_bumps $report_dir/ir_vdd.vsrc [expr {$bump_pitch / 2.0}] [expr {$bump_pitch / 2.0}] $supply]
set vss_bumps [write_bumps $report_dir/ir_vss.vsrc $bump_pitch $bump_pitch 0.0]

# -----------------------------------------------------------------------------
# Analysis
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
  set base $report_dir/ir_[string tolower $net]
  tee -file $base.log [list analyze_power_grid -net $net -vsrc $base.vsrc -voltage_file $base.csv]
}

# Worst drop of each rail from the node voltages
proc worst_drop {file_name ideal} {
  set in    [open $file_name]
  set worst 0.0
  gets $in
  while {[gets $in line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {[string is double -strict $volts]} {
      set worst [expr {max($worst, abs($volts - $ideal))}]
    }
  }
  close $in
  return $worst
}

set report [open $report_dir/ir.rpt w]
puts $report [format "%-22s %8.2f mW" "grid budget" [expr {1e3 * $total_w}]]
puts $report [format "%-22s %8.2f mW" "SRAMs" [expr {1e3 * $macro_w}]]
puts $report [format "%-22s %8.1f mW/mm2" "standard cells" [expr {1e3 * $cell_w_um2 * 1e6}]]
puts $report [format "%-22s %8d / %d" "bumps VDD / VSS" $vdd_bumps $vss_bumps]
foreach {net ideal} [list VDD $supply VSS 0.0] {
  set drop [worst_drop $report_dir/ir_[string tolower $net].csv $ideal]
  puts $report [format "%-22s %8.2f mV  %5.2f %%  limit %.1f %%" "worst drop $net" \
    [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $ir_limit_pct]
}
close $report
puts [exec cat $report_dir/ir.rpt]
