# =============================================================================
# clock_insertion.tcl
# Clock tree depth and insertion delay, one corner
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set corner     $::env(CHECK_CORNER)
set sram_pins  {fakeram7_64x256 {clk} fakeregfile_128x64 {rclk wclk}}
set sram_count 8

set failures 0
set report   [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc fail {line} {
  global failures
  say "FAIL  $line"
  incr failures
}

foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) not readable"
  }
}
if {$failures} {
  say "clock_insertion: $corner stopped before timing"
  close $report
  exit 1
}

# -----------------------------------------------------------------------------
# Final layout at one corner
# -----------------------------------------------------------------------------

# One corner a session, since several corners in one session mix latencies
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree structure
# -----------------------------------------------------------------------------

proc stage_kind {master} {
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  foreach pattern {BUF* INV* CKINV* HB*} {
    if {[string match $pattern $name]} {
      return buffer
    }
  }
  return ""
}

# Walk from the port through buffers, inverters and clock gates. Every sink
# is kept as {pin buffers gates kind}, and every tree cell as {level master}.
proc walk_tree {port} {
  set sinks  {}
  set cells  {}
  set others {}
  set queue  [list [list [$::block findNet $port] 0 0]]
  set seen   [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net buffers gates
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend sinks [list $pin $buffers $gates sram]
        continue
      }
      set kind [stage_kind $master]
      if {$kind eq ""} {
        if {[$master isSequential]} {
          lappend sinks [list $pin $buffers $gates register]
        } else {
          lappend others $pin
        }
        continue
      }
      set next_buffers [expr {$buffers + ($kind eq "buffer")}]
      set next_gates   [expr {$gates + ($kind eq "gate")}]
      lappend cells [list [expr {$next_buffers + $next_gates}] [$master getName]]
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next_buffers $next_gates]
          lappend ::tree_drivers [string map {\\ {}} "[$inst getName]/[[$output getMTerm] getName]"]
        }
      }
    }
  }
  return [list $sinks $cells $others]
}

# Register clock pins as the timer sees them, SRAMs and clock gates apart.
# The timer's names carry no escapes, the database's do.
proc timed_registers {clock} {
  set names {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fake* $ref] && ![string match ICG* $ref]} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort -unique $names]
}

set trees [dict create]
set tree_drivers {core_clk pclk}
foreach clock {core_clk pclk} {
  lassign [walk_tree $clock] sinks cells others
  dict set trees $clock sinks  $sinks
  dict set trees $clock cells  $cells
  dict set trees $clock others $others
}

# -----------------------------------------------------------------------------
# Expected sinks
# -----------------------------------------------------------------------------

foreach clock {core_clk pclk} {
  set walked {}
  foreach sink [dict get $trees $clock sinks] {
    if {[lindex $sink 3] eq "register"} {
      lappend walked [string map {\\ {}} [lindex $sink 0]]
    }
  }
  set walked [lsort -unique $walked]
  set timed  [timed_registers $clock]
  if {![llength $timed]} {
    fail "$clock no registers timed on the clock"
  }
  set untimed {}
  foreach name $walked {
    if {[lsearch -sorted -exact $timed $name] < 0} {
      lappend untimed $name
    }
  }
  set unreached {}
  foreach name $timed {
    if {[lsearch -sorted -exact $walked $name] < 0} {
      lappend unreached $name
    }
  }
  if {[llength $untimed]} {
    fail "$clock [llength $untimed] register pins on the tree but not timed on $clock: [join [lrange $untimed 0 4] {, }]"
  }
  if {[llength $unreached]} {
    fail "$clock [llength $unreached] register pins timed on $clock but not on its tree: [join [lrange $unreached 0 4] {, }]"
  }
  set others [dict get $trees $clock others]
  if {[llength $others]} {
    fail "$clock [llength $others] tree loads that are neither clock cells nor registers: [join [lrange $others 0 4] {, }]"
  }
}

# Every register of the layout must hang on one of the two trees
set on_trees [dict create]
foreach clock {core_clk pclk} {
  foreach sink [dict get $trees $clock sinks] {
    dict set on_trees [file dirname [lindex $sink 0]] 1
  }
}
set off_trees {}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [stage_kind $master] ne ""} {
    continue
  }
  incr registers
  if {![dict exists $on_trees [$inst getName]]} {
    lappend off_trees [$inst getName]
  }
}
if {[llength $off_trees]} {
  fail "[llength $off_trees] of $registers registers on neither tree: [join [lrange $off_trees 0 4] {, }]"
}

set sram_on_tree {}
foreach sink [dict get $trees core_clk sinks] {
  if {[lindex $sink 3] eq "sram"} {
    lappend sram_on_tree [lindex $sink 0]
  }
}
set sram_expected {}
foreach {master names} $sram_pins {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    incr found
    foreach name $names {
      set pin "[$inst getName]/$name"
      lappend sram_expected $pin
      if {[$inst findITerm $name] eq "NULL"} {
        fail "SRAM clock pin $pin absent"
      } elseif {[lsearch -exact $sram_on_tree $pin] < 0} {
        fail "SRAM clock pin $pin not on the core_clk tree"
      }
    }
  }
  if {$found != $sram_count} {
    fail "$found of $sram_count $master instances"
  }
}
foreach pin $sram_on_tree {
  if {[lsearch -exact $sram_expected $pin] < 0} {
    fail "unexpected macro clock pin $pin on the core_clk tree"
  }
}

# -----------------------------------------------------------------------------
# Parasitics of the trees
# -----------------------------------------------------------------------------

# An unannotated net is timed with pin loads alone, so every tree driver
# must have its extracted wire
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
set expected    ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    if {$partial eq ""} {
      set expected $count
    } else {
      incr expected $count
    }
  } elseif {[string match " *" $line]} {
    lappend unannotated [string trim $line]
  } elseif {[string trim $line] ne ""} {
    fail "parasitic annotation line unparsed: '$line'"
  }
}
if {$expected eq "" || $expected != [llength $unannotated]} {
  fail "parasitic annotation unparsed: [llength $unannotated] drivers listed, '$expected' counted"
}
set unannotated [lsort -unique $unannotated]
set bare {}
foreach driver $tree_drivers {
  if {[lsearch -sorted -exact $unannotated $driver] >= 0} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  fail "[llength $bare] of [llength $tree_drivers] clock tree drivers without parasitics: [join [lrange $bare 0 4] {, }]"
}
set annotated [expr {[llength $tree_drivers] - [llength $bare]}]

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Late and early arrival of the rising edge, or a failure where the timer
# gives no number
proc arrival {pin property} {
  set found [get_pins -quiet $pin]
  if {$found eq ""} {
    fail "$pin not found by the timer"
    return ""
  }
  set value [get_property $found $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "$pin $property unparsed: '$value'"
    return ""
  }
  return $value
}

proc sink_group {clock kind} {
  set group {}
  foreach sink [dict get $::trees $clock sinks] {
    if {[lindex $sink 3] eq $kind} {
      lappend group $sink
    }
  }
  return $group
}

set groups [list \
  core_clk registers [sink_group core_clk register] \
  core_clk "SRAM pins" [sink_group core_clk sram] \
  pclk     registers [sink_group pclk register]]

# With the constraints' 5% OCV first, then without derates for the nominal
# tree
set results [dict create]
foreach {clock name group} $groups {
  foreach sink $group {
    set pin [lindex $sink 0]
    dict set results $pin late  [arrival $pin arrival_max_rise]
    dict set results $pin early [arrival $pin arrival_min_rise]
  }
}
unset_timing_derate
foreach {clock name group} $groups {
  foreach sink $group {
    set pin [lindex $sink 0]
    dict set results $pin nominal [arrival $pin arrival_max_rise]
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc values_of {group key} {
  set values {}
  foreach sink $group {
    set value [dict get $::results [lindex $sink 0] $key]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return $values
}

proc span {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low == $high} {
    return $low
  }
  return "$low-$high"
}

say "Clock insertion at $corner, functional mode, rising edge, in ps from the clock port"
say "Nominal without derates; early and late with the constraints' 5% OCV"
say "Parasitics on $annotated of [llength $tree_drivers] clock tree drivers"
say ""
say [format "%-9s %-10s %6s %7s %7s %6s %7s %7s %7s %7s %7s" \
  clock sinks pins buffers stages gated min mean max early late]
foreach {clock name group} $groups {
  if {![llength $group]} {
    fail "$clock $name none found"
    continue
  }
  set buffers [lmap sink $group {lindex $sink 1}]
  set stages  [lmap sink $group {expr {[lindex $sink 1] + [lindex $sink 2]}}]
  set gated   [llength [lsearch -all -not -exact [lmap sink $group {lindex $sink 2}] 0]]
  set nominal [values_of $group nominal]
  set early   [values_of $group early]
  set late    [values_of $group late]
  if {![llength $nominal] || ![llength $early] || ![llength $late]} {
    continue
  }
  say [format "%-9s %-10s %6d %7s %7s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $clock $name [llength $group] \
    [span $buffers] [span $stages] $gated [tcl::mathfunc::min {*}$nominal] \
    [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}] [tcl::mathfunc::max {*}$nominal] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
say ""

# Sinks by buffers and gates on their path, and the tree cells of each stage
foreach clock {core_clk pclk} {
  set count [dict create]
  foreach sink [dict get $trees $clock sinks] {
    lassign $sink pin buffers gates kind
    dict incr count [format "%-8s %2d buffers %d gates" $kind $buffers $gates]
  }
  say "$clock sinks"
  foreach key [lsort [dict keys $count]] {
    say [format "  %-30s %6d" $key [dict get $count $key]]
  }
  say "$clock tree cells by stage"

  set stages [dict create]
  foreach cell [dict get $trees $clock cells] {
    lassign $cell level master
    set short [string map {_ASAP7_75t {}} $master]
    if {[dict exists $stages $level $short]} {
      dict set stages $level $short [expr {[dict get $stages $level $short] + 1}]
    } else {
      dict set stages $level $short 1
    }
  }
  foreach level [lsort -integer [dict keys $stages]] {
    set masters [dict get $stages $level]
    set total   [tcl::mathop::+ {*}[dict values $masters]]
    set parts   {}
    foreach master [lsort -dictionary [dict keys $masters]] {
      lappend parts "$master [dict get $masters $master]"
    }
    say [format "  stage %2d %5d  %s" $level $total [join $parts {, }]]
  }
}
say ""

if {$failures} {
  say "clock_insertion: $corner $failures failures"
  close $report
  exit 1
}
say "clock_insertion: $corner pass"
close $report
