# =============================================================================
# check_clocks.tcl
# Clock arrival targets of the final mim_top
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set port_limit 30
set sram_pins  {fakeram7_64x256 {clk} fakeregfile_128x64 {rclk wclk}}
set sram_count 8

set failures 0
set report   [open $::env(CHECK_REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc result {ok name detail} {
  global failures
  if {$ok} {
    say [format "PASS  %-28s %s" $name $detail]
  } else {
    say [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# -----------------------------------------------------------------------------
# Final layout at SS and FF
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [string map {_SS_ _FF_} $slow_libs] $macro_libs] {
  read_liberty -corner fast $lib
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Each corner takes the parasitics by name. After a bare read_spef, OpenROAD
# timed the FF clock arrivals about 6 ps early against a session of FF alone.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# With both corners loaded, the late arrival is that of SS and the early one
# that of FF
set corners {SS arrival_max_rise FF arrival_min_rise}

proc arrivals {pins} {
  set found {}
  foreach {corner property} $::corners {
    dict set found $corner [lmap pin $pins {get_property $pin $property}]
  }
  return $found
}

proc leaves {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fake* $ref] && ![string match ICG* $ref]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set core_pins  [leaves core_clk]
set core_times [arrivals $core_pins]
set core_mean  {}
foreach {corner property} $corners {
  dict set core_mean $corner [mean [dict get $core_times $corner]]
}

# Registers on port paths, as the clock-tree stage finds them
set port_groups {}
foreach {group ports direction} {llr llr_* from cb cb_* from mon mon_* to} {
  if {$direction eq "from"} {
    set cells [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  } else {
    set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells]
  }
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet "[get_full_name $cell]/CLK"]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  dict set port_groups $group $pins
}

# SRAM clock pins, each on core_clk
set sram_found {}
set sram_lost  {}
foreach {master names} $sram_pins {
  set cells [get_cells -quiet -filter "ref_name == $master" *]
  if {[llength $cells] != $sram_count} {
    lappend sram_lost "[llength $cells] of $sram_count $master"
  }
  foreach cell $cells {
    foreach name $names {
      set pin [get_pins -quiet "[get_full_name $cell]/$name"]
      if {$pin eq ""} {
        lappend sram_lost "[get_full_name $cell]/$name absent"
      } elseif {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
        lappend sram_lost "[get_full_name $cell]/$name not reached by core_clk"
      } else {
        lappend sram_found $pin
      }
    }
  }
}
set sram_expected [expr {$sram_count * [llength [concat {*}[dict values $sram_pins]]]}]

set apb_pins [leaves pclk]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Offset of a group from the core_clk register mean, signed, worst first
proc worst_offset {times mean} {
  set worst 0.0
  foreach time $times {
    if {abs($time - $mean) > abs($worst)} {
      set worst [expr {$time - $mean}]
    }
  }
  return $worst
}

proc table_row {name pins {against ""}} {
  set row [format "%-22s %6d" $name [llength $pins]]
  if {![llength $pins]} {
    return $row
  }
  set times [arrivals $pins]
  foreach {corner property} $::corners {
    set values [dict get $times $corner]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set offset "--"
    if {$against eq "mean"} {
      set offset [format %+.1f [worst_offset $values [dict get $::core_mean $corner]]]
    } elseif {$against eq "latest"} {
      set offset [format %+.1f [expr {$high - [dict get $::core_mean $corner]}]]
    }
    append row [format "  %7.1f %7.1f %7.1f %6.1f %7s" $low [mean $values] $high [expr {$high - $low}] $offset]
  }
  return $row
}

say "Clock arrival in ps. Offsets are taken from the core_clk register mean."
say ""
say [format "%-29s  %s  %s" "" "-------------- SS late ---------------" "-------------- FF early --------------"]
say [format "%-22s %6s%s%s" group pins \
  [format "  %7s %7s %7s %6s %7s" first mean last skew offset] \
  [format "  %7s %7s %7s %6s %7s" first mean last skew offset]]
say [table_row "core_clk registers" $core_pins]
foreach group {llr cb mon} {
  say [table_row "$group port registers" [dict get $port_groups $group] mean]
}
say [table_row "SRAM clock pins" $sram_found latest]
say [table_row "pclk registers" $apb_pins]
say ""

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

foreach {corner property} $corners {
  set mean  [dict get $core_mean $corner]
  set count 0
  set over  {}
  set worst 0.0
  set worst_pin ""
  dict for {group pins} $port_groups {
    foreach pin $pins {
      set offset [expr {[get_property $pin $property] - $mean}]
      incr count
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
      if {abs($offset) > $port_limit} {
        lappend over [format "%s %+.1f ps" [get_full_name $pin] $offset]
      }
    }
  }
  result [expr {$count > 0 && [llength $over] == 0}] "port registers $corner" \
    [format "%d of %d within %d ps of the mean, worst %+.1f ps at %s" \
      [expr {$count - [llength $over]}] $count $port_limit $worst $worst_pin]
  foreach miss [lrange $over 0 9] {
    say "      $miss"
  }
}

result [expr {[llength $sram_lost] == 0 && [llength $sram_found] == $sram_expected}] "SRAM clock pins" \
  "[llength $sram_found] of $sram_expected on core_clk"
foreach miss $sram_lost {
  say "      $miss"
}

# A port clock gate in front of an SRAM pin, through its pin buffer, takes
# the branch's early edge at its own clock pin, and the pin behind it lags
# by the gate and the buffer, which hold repair at the SRAM inputs covers.
# The branch is then judged at the gate.
proc driver_pin {pin} {
  return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc branch_pin {pin} {
  set buffer [driver_pin $pin]
  if {$buffer eq ""} {
    return $pin
  }
  set input [get_pins -quiet "[get_full_name [get_cells -of_objects $buffer]]/A"]
  if {$input eq ""} {
    return $pin
  }
  set gate [driver_pin $input]
  if {$gate ne "" && [string match ICG* [get_property [get_cells -of_objects $gate] ref_name]]} {
    return [get_pins "[get_full_name [get_cells -of_objects $gate]]/CLK"]
  }
  return $pin
}

set branch_pins {}
set gated 0
foreach pin $sram_found {
  set branch [branch_pin $pin]
  if {$branch ne $pin} {
    incr gated
  }
  lappend branch_pins $branch
}
say [format "SRAM clock pins judged at their port clock gate: %d" $gated]

foreach {corner property} $corners {
  set mean  [dict get $core_mean $corner]
  set late  {}
  set lead  1e9
  set first ""
  foreach pin $branch_pins {
    set ahead [expr {$mean - [get_property $pin $property]}]
    if {$ahead <= 0} {
      lappend late [format "%s %.1f ps after the mean" [get_full_name $pin] [expr {-$ahead}]]
    }
    if {$ahead < $lead} {
      set lead  $ahead
      set first [get_full_name $pin]
    }
  }
  result [expr {[llength $branch_pins] > 0 && [llength $late] == 0}] "SRAM early branch $corner" \
    [format "%d of %d before the register mean, least lead %.1f ps at %s" \
      [expr {[llength $branch_pins] - [llength $late]}] [llength $branch_pins] $lead $first]
  foreach miss $late {
    say "      $miss"
  }
}

# -----------------------------------------------------------------------------

if {$failures} {
  say "check_clocks: $failures checks failed"
  close $report
  exit 1
}
say "check_clocks: all checks passed"
close $report
