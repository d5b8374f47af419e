# =============================================================================
# views_check_lib.tcl
# Read-back check of the Liberty timing views
# =============================================================================

set top        $::env(TOP)
set final_dir  $::env(BLOCK)/final
set report_dir $::env(BLOCK)/reports
set views_dir  $::env(BLOCK)/views
set corners    {ss tt ff}

set input_slew  20
set output_load 5

# -----------------------------------------------------------------------------
# Shell netlist
# -----------------------------------------------------------------------------

# One instance of the view with every port of the final netlist brought out,
# so that linking fails on any port that the view lacks
set declarations {}
set names {}
set in [open $final_dir/$top.v]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $in

set shell $views_dir/${top}_shell.v
set out [open $shell w]
puts $out "module ${top}_shell ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out endmodule
close $out

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $final_dir/${top}_$corner.lib
}
read_verilog $shell
link_design ${top}_shell

set_input_transition $input_slew [all_inputs]
set_load $output_load [all_outputs]

# -----------------------------------------------------------------------------
# Arcs
# -----------------------------------------------------------------------------

# Values of the arcs between two pins, {role {corner values}}
proc arc_values {from to} {
  set command [list report_edges -from [get_pins u_view/$from] -to [get_pins u_view/$to] -digits 1]
  with_output_to_variable text $command
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ -> \S+ (.+)$} $line -> role]} {
      continue
    }
    if {[regexp {^\s*[\^v] -> [\^v] (\S+)} $line -> times]} {
      foreach corner $::corners {min max} [split $times :] {
        dict lappend values $role [list $corner $min $max]
      }
    }
  }
  return $values
}

# Least and greatest value of one role at one corner
proc spread {values role corner} {
  set times {}
  foreach entry [dict get $values $role] {
    lassign $entry key min max
    if {$key eq $corner} {
      lappend times $min $max
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set input_arcs  [arc_values core_clk {llr_data[0]}]
set output_arcs [arc_values core_clk mon_alarm]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failures {}
set rows {}
foreach corner $corners {
  set cell  [get_lib_cells ${top}_$corner/$top]
  set pins  [lmap pin [get_lib_pins ${top}_$corner/$top/*] {get_name $pin}]
  set buses [lsort -unique [lmap pin $pins {
    if {![regexp {^(\w+)\[} $pin -> bus]} continue
    set bus
  }]]
  set bits [llength [lmap pin $pins {
    if {$pin in $buses} continue
    set pin
  }]]
  if {$bits != [llength [get_pins u_view/*]]} {
    lappend failures "$corner has $bits pins against [llength [get_pins u_view/*]] in the netlist"
  }
  lassign [spread $input_arcs setup $corner] setup_min setup_max
  lassign [spread $input_arcs hold $corner] hold_min hold_max
  lassign [spread $output_arcs "Reg Clk to Q" $corner] output_min output_max
  dict set rows $corner [list $bits [get_property $cell area] $setup_max $hold_max $output_min $output_max]
}

# The corners must keep their order, which a view written with another
# corner's delays would break
set ordered [lsort -real -decreasing [lmap corner $corners {lindex [dict get $rows $corner] 5}]]
if {$ordered ne [lmap corner $corners {lindex [dict get $rows $corner] 5}]
    || [llength [lsort -unique $ordered]] != [llength $corners]} {
  lappend failures "clock-to-output of mon_alarm is not slowest at ss and fastest at ff"
}

set out [open $report_dir/views_lib.rpt w]
puts $out "Arcs at $input_slew ps input slew and $output_load fF load"
puts $out ""
puts $out [format "%-8s %6s %10s %18s %17s %18s %18s" \
  corner pins "area um2" "llr_data\[0\] setup" "llr_data\[0\] hold" "mon_alarm min ps" "mon_alarm max ps"]
dict for {corner row} $rows {
  puts $out [format "%-8s %6d %10.1f %18.1f %17.1f %18.1f %18.1f" $corner {*}$row]
}
puts $out ""
puts $out [format "%-8s %s" result [expr {[llength $failures] ? "FAIL" : "pass"}]]
foreach failure $failures {
  puts $out "  $failure"
}
close $out
puts [exec cat $report_dir/views_lib.rpt]

if {[llength $failures]} {
  exit 1
}
