# =============================================================================
# views_check_lib.tcl
# Read-back comparison of one timing view
# =============================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set top        $::env(TOP)
set final_dir  $::env(BLOCK)/final
set report_dir $::env(BLOCK)/reports
set views_dir  $::env(BLOCK)/views
set mode       $::env(VIEW_MODE)
set corner     [string tolower $::env(VIEW_CORNER)]
set async      $::env(VIEW_ASYNC_INPUTS)
set view_lib   $::env(VIEW_LIB)
set block_tsv  $::env(VIEW_BLOCK_PORTS)
set name       ${mode}_$corner

# A trial of the check on another view writes its files elsewhere, so that
# the reports of the build stay as they are
if {[info exists ::env(VIEW_CHECK_DIR)]} {
  set report_dir $::env(VIEW_CHECK_DIR)
  set work_dir   $::env(VIEW_CHECK_DIR)
} else {
  set work_dir   $views_dir
}
file mkdir $report_dir $work_dir

# Largest difference between view and block in ps, by kind (the physical
# datasheet, section 7.4)
set tolerance  {setup 0.1 hold 0.1 max 3.5 min 3.5}

source $flow_dir/port_timing.tcl

# -----------------------------------------------------------------------------
# Shell netlist
# -----------------------------------------------------------------------------

# One instance of the view with every port of the final netlist brought out,
# so that linking fails on any port that the view lacks
set declarations {}
set names {}
set in [open $final_dir/$top.v]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
    lappend declarations "  $direction $range$port;"
    lappend names $port
  } elseif {[llength $names] && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $in

set shell $work_dir/${top}_shell_$name.v
set out [open $shell w]
puts $out "module ${top}_shell ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  $top u_view ([join [lmap port $names {string cat . $port ( $port )}] {, }]);"
puts $out endmodule
close $out

# -----------------------------------------------------------------------------
# View and mode
# -----------------------------------------------------------------------------

read_liberty $view_lib
read_verilog $shell
link_design ${top}_shell

# Bus names are listed with their bits, so they are left out of the count
set library [get_name [lindex [get_libs *] 0]]
set pins    [lmap pin [get_lib_pins $library/$top/*] {get_name $pin}]
set buses   [lsort -unique [lmap pin $pins {
  if {![regexp {^(\w+)\[} $pin -> bus]} continue
  set bus
}]]
set view_bits    [llength [lmap pin $pins {
  if {$pin in $buses} continue
  set pin
}]]
set netlist_bits [llength [get_pins u_view/*]]

# Clocks, loads and derates of the mode's run-time constraints. Lines that
# name cells or pins inside the block do not apply to the view.
set applied 0
foreach sdc [glob $views_dir/$top.*.sdc] {
  if {[file tail $sdc] ni [list $top.$mode.sdc $top.common.sdc]} {
    continue
  }
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^(create_clock|set_load|set_timing_derate)\M} $line] && ![string match {*$*} $line]} {
      eval $line
      incr applied
    }
  }
  close $in
}
set_propagated_clock [all_clocks]

# Ports that the mode makes false, found in the shell with the queries of
# the constraints
set false_list [false_ports [list $views_dir/$top.$mode.sdc $views_dir/$top.common.sdc]]

set view_tsv $work_dir/ports_$name.view.tsv
write_port_timing $view_tsv $async

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# {port clock kind} -> ps
proc read_ports {file_name} {
  set rows [dict create]
  set in [open $file_name]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      error "unparsed line in $file_name: $line"
    }
    dict set rows [lrange $fields 0 2] [lindex $fields 3]
  }
  close $in
  return $rows
}

set block [read_ports $block_tsv]
set view  [read_ports $view_tsv]

set failures {}
set kinds    {setup hold max min}
set worst    [dict create]
set count    [dict create]
set missing  {}
set extra    {}
set beyond   {}
foreach kind $kinds {
  dict set worst $kind 0.0
  dict set count $kind 0
}

dict for {key block_ps} $block {
  lassign $key port clock kind
  if {$port in $async} {
    continue
  }
  if {![dict exists $view $key]} {
    lappend missing $key
    continue
  }
  set difference [expr {[dict get $view $key] - $block_ps}]
  dict incr count $kind
  if {abs($difference) > abs([dict get $worst $kind])} {
    dict set worst $kind $difference
  }
  if {abs($difference) > [dict get $tolerance $kind]} {
    lappend beyond [list $key $block_ps [dict get $view $key]]
  }
}
dict for {key view_ps} $view {
  if {[lindex $key 0] ni $async && ![dict exists $block $key]} {
    lappend extra $key
  }
}

# Arcs of the false ports on either side
set false_view  [llength [lmap key [dict keys $view] {
  if {[lindex $key 0] ni $false_list} continue
  set key
}]]
set false_block [lmap key [dict keys $block] {
  if {[lindex $key 0] ni $false_list} continue
  set key
}]

# Asynchronous inputs: no check in the view, and the block's bound met
set async_rows {}
foreach port $async {
  set checks [dict keys [dict filter $view key [list $port *]]]
  set bounds [dict filter $block key [list $port * bound]]
  if {[llength $checks]} {
    set clocks [lsort -unique [lmap key $checks {lindex $key 1}]]
    lappend failures "$port is checked against [join $clocks {, }] in the view"
  }
  if {![dict size $bounds]} {
    lappend failures "$port has no bound in the block"
  }
  dict for {key slack} $bounds {
    lappend async_rows [list $port [lindex $key 1] [llength $checks] $slack]
    if {$slack < 0} {
      lappend failures "$port misses its bound by [expr {-$slack}] ps"
    }
  }
}

if {$view_bits != $netlist_bits} {
  lappend failures "the view has $view_bits pins against $netlist_bits in the netlist"
}
if {!$applied} {
  lappend failures "no clock, load or derate read from the constraints"
}
if {![dict size $block]} {
  lappend failures "no port timing of the block"
}
foreach key $false_block {
  lappend failures "false port timed in the block: [join $key { }]"
}
foreach key $missing {
  lappend failures "missing in the view: [join $key { }]"
}
foreach key $extra {
  if {[lindex $key 0] in $false_list} {
    lappend failures "in the view only: [join $key { }], a false port"
  } else {
    lappend failures "in the view only: [join $key { }]"
  }
}
foreach row $beyond {
  lassign $row key block_ps view_ps
  lappend failures [format "%s: block %.2f, view %.2f ps" [join $key { }] $block_ps $view_ps]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Ports of a bus are counted under its name
proc port_group {port} {
  regsub {\[\d+\]$} $port {[*]} group
  return $group
}

set out [open $report_dir/views_$name.rpt w]
puts $out [format "%-28s %s" "view" [file tail $view_lib]]
puts $out [format "%-28s %d of %d" "pins" $view_bits $netlist_bits]
puts $out ""
puts $out [format "%-8s %8s %16s %14s" kind arcs "worst view-block" "tolerance"]
foreach kind $kinds {
  puts $out [format "%-8s %8d %16.2f %14.1f" $kind [dict get $count $kind] [dict get $worst $kind] \
    [dict get $tolerance $kind]]
}
puts $out ""
foreach row $async_rows {
  lassign $row port clock checks slack
  puts $out [format "%-28s %d checks in the view, bound slack %.1f ps on %s" "asynchronous $port" $checks $slack $clock]
}
set groups [dict create]
foreach key $extra {
  dict lappend groups "[port_group [lindex $key 0]] [lrange $key 1 2]" [lindex $key 0]
}
puts $out [format "%-28s %d, %d arcs in the view" "false ports" [llength $false_list] $false_view]
puts $out [format "%-28s %d" "missing in the view" [llength $missing]]
puts $out [format "%-28s %d" "in the view only" [llength $extra]]
dict for {group ports} $groups {
  puts $out [format "  %-26s %d" $group [llength $ports]]
}
puts $out [format "%-28s %s" "result" [expr {[llength $failures] ? "FAIL" : "pass"}]]
foreach failure [lrange $failures 0 19] {
  puts $out "  $failure"
}
if {[llength $failures] > 20} {
  puts $out "  and [expr {[llength $failures] - 20}] more"
}
close $out
puts [exec cat $report_dir/views_$name.rpt]

set out [open $report_dir/views_$name.row w]
puts $out [format "%-12s %-8s %8d %8.2f %8.2f %8.2f %8.2f %8d %8d %8d" $name \
  [expr {[llength $failures] ? "FAIL" : "pass"}] \
  [tcl::mathop::+ {*}[dict values $count]] {*}[lmap kind $kinds {dict get $worst $kind}] \
  [llength $false_list] [llength $missing] [llength $extra]]
close $out

if {[llength $failures]} {
  exit 1
}
