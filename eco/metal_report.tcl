# =============================================================================
# metal_report.tcl
# Clock and scan hops of the revision 1.3 mask register
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The shift mode times the scan hops. Clock arrival and slew are the same
# in both modes, at SS (max) and FF (min).
open_database $layout_dir/11_finish.odb
read_stage_constraints 1 $::env(SHIFT_SDC)
read_spef $final_dir/$top.spef

set block     [ord::get_db_block]
set registers [register_table]

proc pin_name {inst pin} {
  return "[string map {\\ \\\\} [$inst getName]]/$pin"
}

proc clock_line {out label inst} {
  set pin [get_pins [pin_name $inst CLK]]
  puts $out [format "%-52s %8.1f %8.1f %8.1f %8.1f" $label \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]]
}

set mask [$block findInst spare_c076_reg0]
if {$mask eq "NULL"} {
  error "metal: no mask register"
}

# Chain neighbours: the register whose QN reaches SI, and the one whose SI
# the mask's QN drives
proc register_behind {net} {
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return $inst
    }
    set net [pin_net $inst A]
  }
}
set ahead  [register_behind [pin_net $mask SI]]
set behind ""
foreach iterm [[pin_net $mask QN] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set behind [$iterm getInst]
  }
}
if {$behind eq ""} {
  error "metal: the mask register's QN reaches no SI"
}

set out [open $report_dir/metal_clock.rpt.new w]
puts $out "# Clock pins of the mask register and its neighbours, ps"
puts $out [format "%-52s %8s %8s %8s %8s" register "arr SS" "arr FF" "slew SS" "slew FF"]
clock_line $out "spare_c076_reg0 ([[pin_net $mask CLK] getName])" $mask
for {set bit 0} {$bit < 5} {incr bit} {
  clock_line $out "u_regs.ctrl\[$bit\]" [register "u_regs.ctrl\[$bit\]"]
}
clock_line $out u_interval.mon_alarm [register u_interval.mon_alarm]
clock_line $out "u_regs.reg_rdata\[5\]" [register "u_regs.reg_rdata\[5\]"]
clock_line $out "[string map {\\ ""} [$ahead getName]] (chain ahead)" $ahead
clock_line $out "[string map {\\ ""} [$behind getName]] (chain behind)" $behind

puts $out ""
puts $out "# Scan hops in the shift mode, slack in ps"
puts $out [format "%-52s %10s %10s" hop "setup SS" "hold FF"]
foreach {label pin} [list "into spare_c076_reg0/SI" [pin_name $mask SI] \
  "into [string map {\\ ""} [$behind getName]]/SI" [pin_name $behind SI]] {
  set object [get_pins $pin]
  puts $out [format "%-52s %10.1f %10.1f" $label [get_property $object slack_max] [get_property $object slack_min]]
}
close $out
file rename -force $report_dir/metal_clock.rpt.new $report_dir/metal_clock.rpt
puts [exec cat $report_dir/metal_clock.rpt]
