# =============================================================================
# ir_estimate.tcl
# Expected 1.4 static drop from two solves on 1.3
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_libraries
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance: take sign-off's sheet value
source $rc_script
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Workload power of every leaf instance, with each SRAM's access power on top
set power [dict create]
set in [open $::env(IR_POWER)]
gets $in
while {[gets $in line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  switch -- $cell {
    fakeram7_64x256    { set total [expr {$total + $lb_sram_mw * 1e-3}] }
    fakeregfile_128x64 { set total [expr {$total + $hist_sram_mw * 1e-3}] }
  }
  dict set power $name $total
}
close $in

# Revision 1.4 changes only the histogram SRAMs, to their gated view power
set gated [dict create]
set in [open $::env(IR_GATED)]
while {[gets $in line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $power $name]} {
    error "ir_estimate: $name of $::env(IR_GATED) has no power"
  }
  dict set gated $name [expr {$watts + $hist_sram_mw * 1e-3}]
}
close $in
if {[dict size $gated] != 8} {
  error "ir_estimate: [dict size $gated] gated SRAMs, eight expected"
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

# Each point of the bump file becomes a source as wide as the M9 strap under
# it. On the 1.3 database this gave the same drops as sign-off's own way of
# feeding those points, a pin box on each, solved by this tool.
set in   [open $::env(IR_BUMPS)]
set text [read $in]
close $in

set supply 0.7
foreach {net volts} [list VDD $supply VSS 0.0] {
  if {![regexp "sources\\.$net = (\[^\n\]*)" $text -> points]} {
    error "ir_estimate: no sources.$net in $::env(IR_BUMPS)"
  }
  set out [open $report_dir/ir_[string tolower $net].vsrc w]
  set count 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
    if {$layer ne "M9"} {
      error "ir_estimate: a $net point lies on $layer"
    }
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $m9_width $volts]
    incr count
  }
  close $out
  set feed_points($net) $count
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# -----------------------------------------------------------------------------
# Solves
# -----------------------------------------------------------------------------

proc solve {case} {
  global report_dir
  foreach net {VDD VSS} {
    set base $report_dir/ir_${case}_[string tolower $net]
    tee -file $base.log [list analyze_power_grid -net $net -vsrc $report_dir/ir_[string tolower $net].vsrc \
      -voltage_file $base.csv]
  }
}

set sum_13 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    set sum_13 [expr {$sum_13 + [dict get $power $name]}]
  }
  if {[dict exists $gated $name]} {
    set db_name($name) [$inst getName]
  }
}
solve 13

set sum_14 $sum_13
dict for {name watts} $gated {
  if {![info exists db_name($name)]} {
    error "ir_estimate: $name is not in the database"
  }
  set_pdnsim_inst_power -inst $db_name($name) -power $watts
  set sum_14 [expr {$sum_14 - [dict get $power $name] + $watts}]
}
solve 14

# -----------------------------------------------------------------------------
# Scaling
# -----------------------------------------------------------------------------

# Drop at each instance's supply pin of a voltage file
proc pin_drops {file_name ideal} {
  set in [open $file_name]
  gets $in
  set drops [dict create]
  while {[gets $in line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {[string is double -strict $volts]} {
      dict set drops [string map {\\ {}} $inst] [list [expr {abs($volts - $ideal)}] $x $y]
    }
  }
  close $in
  if {[dict size $drops] == 0} {
    error "ir_estimate: no node voltages in $file_name"
  }
  return $drops
}

# Worst drop and where, and the worst at a histogram SRAM
proc worst_of {drops} {
  set worst {0.0 - - -}
  set sram  {0.0 -}
  dict for {inst entry} $drops {
    set drop [lindex $entry 0]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst {*}[lrange $entry 1 2]]
    }
    if {[string match "*u_hist_sram.u_sram" $inst] && $drop > [lindex $sram 0]} {
      set sram [list $drop $inst]
    }
  }
  return [concat $worst $sram]
}

set in   [open $::env(IR_REPORT)]
set text [read $in]
close $in

# The sign-off's worst drop of each rail is scaled by the ratio of the own
# solves' worst drops. The worst point can move between the solves, so each
# pin's sign-off drop also gets the own solves' change at that pin, and the
# worst of these sums is given beside it.
foreach {net ideal} [list VDD $supply VSS 0.0] {
  if {![regexp "\"drop/$net\",\\s*\"status\": \"\\w+\",\\s*\"text\": \"(\[0-9.\]+) %" $text -> signoff_pct]} {
    error "ir_estimate: no drop/$net item in $::env(IR_REPORT)"
  }
  set own_13   [pin_drops $report_dir/ir_13_[string tolower $net].csv $ideal]
  set own_14   [pin_drops $report_dir/ir_14_[string tolower $net].csv $ideal]
  set signoff  [pin_drops $::env(IR_SIGNOFF)/$net.voltage.csv $ideal]
  set combined [dict create]
  dict for {inst entry} $signoff {
    if {![dict exists $own_13 $inst] || ![dict exists $own_14 $inst]} {
      error "ir_estimate: $inst of the sign-off's $net solve is not in the own solves"
    }
    set change [expr {[lindex [dict get $own_14 $inst] 0] - [lindex [dict get $own_13 $inst] 0]}]
    dict set combined $inst [lreplace $entry 0 0 [expr {[lindex $entry 0] + $change}]]
  }
  set figures($net) [list $signoff_pct [worst_of $signoff] [worst_of $own_13] [worst_of $own_14] [worst_of $combined]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc mv {volts} {
  return [format "%.2f" [expr {1e3 * $volts}]]
}

set limit [expr {$supply * $ir_limit_pct / 100.0}]
set out [open $report_dir/ir_estimate.rpt w]
puts $out [format "%-24s %9.3f mW" "power 1.3" [expr {1e3 * $sum_13}]]
puts $out [format "%-24s %9.3f mW" "power 1.4, expected" [expr {1e3 * $sum_14}]]
puts $out [format "%-24s %5d / %d" "feed points VDD / VSS" $feed_points(VDD) $feed_points(VSS)]
puts $out ""
puts $out "drop, mV        sign-off 1.3  own 1.3  own 1.4   ratio  1.4 by ratio  1.4 by pin  headroom"
foreach net {VDD VSS} {
  lassign $figures($net) signoff_pct signoff own_13 own_14 combined
  set signoff_drop [expr {$supply * $signoff_pct / 100.0}]
  set ratio        [expr {[lindex $own_14 0] / [lindex $own_13 0]}]
  set by_ratio     [expr {$signoff_drop * $ratio}]
  set by_pin       [lindex $combined 0]
  set expected     [expr {max($by_ratio, $by_pin)}]
  puts $out [format "%-4s            %12s  %7s  %7s  %6.4f  %12s  %10s  %8s" $net [mv $signoff_drop] \
    [mv [lindex $own_13 0]] [mv [lindex $own_14 0]] $ratio [mv $by_ratio] [mv $by_pin] [mv [expr {$limit - $expected}]]]
  puts $out [format "%-4s %%           %12.3f  %7.3f  %7.3f  %6s  %12.3f  %10.3f  %8.3f" $net $signoff_pct \
    [expr {100.0 * [lindex $own_13 0] / $supply}] [expr {100.0 * [lindex $own_14 0] / $supply}] "" \
    [expr {100.0 * $by_ratio / $supply}] [expr {100.0 * $by_pin / $supply}] \
    [expr {100.0 * ($limit - $expected) / $supply}]]
}
puts $out ""
puts $out "worst pins, and the worst at a histogram SRAM"
foreach net {VDD VSS} {
  foreach label {"sign-off 1.3" "own 1.3" "own 1.4" "1.4 by pin"} worst [lrange $figures($net) 1 end] {
    lassign $worst drop inst x y sram_drop sram
    puts $out [format "%-4s %-13s %6s mV at %-24s (%s, %s)  SRAM %6s mV at %s" $net $label [mv $drop] $inst \
      $x $y [mv $sram_drop] [lindex [split $sram .] 0]]
  }
}
close $out
puts [exec cat $report_dir/ir_estimate.rpt]
