# =============================================================================
# loops.tcl
# Accumulator and histogram loop timing at SS
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

open_corners 11_finish
read_stage_constraints 1
read_spef $final_dir/$top.spef

set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [list [string map {\\ {}} [$inst getName]] [$inst getName]]
  }
}

# Pins of the registers of one RTL vector, such as write_data of
# g_copy[3].u_hist_copy, with the pattern in regular-expression form
proc register_pins {pattern pin} {
  set pins {}
  foreach register $::registers {
    lassign $register name odb_name
    if {[regexp "^${pattern}\\\[\\d+\\\](\\$.*)?\$" $name]} {
      lappend pins [get_pins "$odb_name/$pin"]
    }
  }
  return $pins
}

# Worst late path of each loop at SS, with the path group that times it
proc loop_row {out name from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -scenes slow -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out [format "%-44s %5d %5d %10s %8s  %s" $name [llength $from] [llength $to] -- -- "no timed path"]
    return ""
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set stop  [get_full_name [get_property $end endpoint]]
  with_output_to_variable text [list report_checks -from $start -to $stop -path_delay max -scenes slow]
  set group --
  regexp {Path Group: (\S+)} $text -> group
  set edges [regexp -all -inline {([-0-9.]+)\s+clock core_clk \(rise edge\)} $text]
  set cycle [expr {[llength $edges] == 4 ? [lindex $edges 3] - [lindex $edges 1] : -1}]
  lappend ::groups "$group $cycle"
  puts $out [format "%-44s %5d %5d %10.1f %8.1f  %s" $name [llength $from] [llength $to] \
    [get_property $end slack] $cycle $group]
  return $end
}

set out [open $report_dir/loops.rpt w]
puts $out "Loop timing of mim_top: setup at SS (0.63 V, 100 C) with 5% OCV on cells"
puts $out "and nets, on the routed layout with extracted parasitics."
puts $out ""
puts $out [format "%-44s %5s %5s %10s %8s  %s" loop from to slack_ps cycle_ps group]

# -----------------------------------------------------------------------------
# 48-bit accumulators
# -----------------------------------------------------------------------------

set groups {}
set worst {}
set accumulators {}
foreach register $registers {
  set name [lindex $register 0]
  if {[regexp {^(.*u_(metric|error|total_error)_acc)\.acc\[\d+\]} $name -> unit]} {
    dict set accumulators $unit 1
  }
}
foreach unit [lsort -dictionary [dict keys $accumulators]] {
  set pattern [string map {[ \\[ ] \\] . \\.} $unit]\\.acc
  set from [register_pins $pattern CLK]
  set to   [register_pins $pattern D]
  set end  [loop_row $out "$unit.acc -> acc" $from $to]
  if {$end ne "" && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
    set worst $end
  }
}
set worst_acc $worst

# -----------------------------------------------------------------------------
# Histogram increment and forwarding
# -----------------------------------------------------------------------------

set worst {}
for {set copy 0} {$copy < 8} {incr copy} {
  set unit "g_copy\\\[$copy\\\]\\.u_hist_copy"
  set from {}
  foreach register {fetch_select fetch_data write_data written1_data written2_data} {
    lappend from {*}[register_pins $unit\\.$register CLK]
  }
  set to  [register_pins $unit\\.write_data D]
  set end [loop_row $out "g_copy\[$copy\].u_hist_copy -> write_data" $from $to]
  if {$end ne "" && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
    set worst $end
  }
}
set worst_hist $worst

# -----------------------------------------------------------------------------
# Exceptions and worst paths
# -----------------------------------------------------------------------------

puts $out ""
if {[lsort -unique $groups] eq [list "core_clk 709.0"] && [llength $groups] == 8 + [dict size $accumulators]} {
  puts $out "Every loop is timed over one 709 ps cycle in the path group of core_clk,"
  puts $out "so no set_false_path, set_multicycle_path or set_max_delay applies to it."
} else {
  puts $out "Not every loop is timed over one cycle of core_clk: see the table."
}
puts $out ""
close $out

foreach end [list $worst_acc $worst_hist] {
  report_checks -from [get_full_name [get_property $end startpoint]] \
    -to [get_full_name [get_property $end endpoint]] -path_delay max -scenes slow \
    -fields {fanout cap slew} -digits 1 >> $report_dir/loops.rpt
}
puts [exec cat $report_dir/loops.rpt]
