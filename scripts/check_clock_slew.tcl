# =============================================================================
# check_clock_slew.tcl
# Clock slew at every clock-tree pin, one corner
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

set limit  60.0
set corner $::env(CHECK_CORNER)
set modes  [list func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)]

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
# Final layout at one corner
# -----------------------------------------------------------------------------

# One corner a session, so that no other corner's delays mix in
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# -----------------------------------------------------------------------------
# Pins of both trees
# -----------------------------------------------------------------------------

# Buffers, inverters and clock gates carry the clock on to their outputs.
# Registers and SRAMs end it.
proc passes_clock {master} {
  set name [$master getName]
  foreach pattern {BUF* INV* CKINV* HB* ICG*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc tree_pins {port} {
  set pins  {}
  set seen  {}
  set queue [list [[ord::get_db_block] findNet $port]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || ![passes_clock [$inst getMaster]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

set tree {}
foreach port {core_clk pclk} {
  dict set tree $port [tree_pins $port]
}

# -----------------------------------------------------------------------------
# Slew in each mode
# -----------------------------------------------------------------------------

set clock_tree_built 1
foreach {mode sdc} $modes {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
  dict for {port names} $tree {
    set worst      0.0
    set worst_name ""
    set over       {}
    foreach name $names {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst      $slew
        set worst_name $name
      }
      if {$slew > $limit} {
        lappend over $name
      }
    }
    set detail [format "%d pins, worst %.1f ps at %s" [llength $names] $worst $worst_name]
    if {[llength $over]} {
      append detail [format ", %d over %.0f ps: %s" [llength $over] $limit [join [lrange $over 0 4] ", "]]
    }
    result [expr {[llength $names] > 1 && [llength $over] == 0}] "$corner $mode $port slew" $detail
  }
}

close $report
if {$failures} {
  puts "check_clock_slew: $failures failures"
  exit 1
}
puts "check_clock_slew: pass"
