# =============================================================================
# views_lib.tcl
# Liberty timing view of one mode at one corner
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]
source $flow_dir/port_timing.tcl

set corner [string toupper $::env(VIEW_CORNER)]
set mode   $::env(VIEW_MODE)
set view   ${top}_${mode}_[string tolower $corner]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The SRAMs have typical views only and serve every corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/11_finish.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# FLOW_SDC is the run-time copy of the mode without set_driving_cell, because
# the model would count the input driver into every arc from the clock port
read_stage_constraints 1
read_spef $final_dir/$top.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set model $block_dir/views/$view.lib
write_timing_model -library_name $view $model

set in   [open $model]
set text [read $in]
close $in

# The model's area is the sum of its cells. The chip places the macro by its
# outline, so the view carries the die area instead.
set die  [[ord::get_db_block] getDieArea]
set area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set pattern [string map [list @TOP@ $top] {(cell \("@TOP@"\) .\s*area : )[0-9.]+}]
if {![regsub $pattern $text "\\1[format %.3f $area]" text]} {
  error "no area of $top in $model"
}

# -----------------------------------------------------------------------------
# Asynchronous reset inputs
# -----------------------------------------------------------------------------

# The model drops the exceptions given with -to, so each reset input comes out
# with setup and hold against its clock. Those groups are removed, and the pin
# keeps only its capacitance and slew limit.
proc pin_span {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "no pin $name in the model"
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $index]
        }
      }
    }
  }
  error "pin $name of the model is not closed"
}

proc drop_timing_groups {body} {
  set kept   ""
  set cursor 0
  while {[regexp -indices -start $cursor {\n[ \t]*timing\(\)[ \t]*\{} $body group]} {
    lassign $group group_start group_open
    append kept [string range $body $cursor [expr {$group_start - 1}]]
    set depth 0
    for {set index $group_open} {$index < [string length $body]} {incr index} {
      set char [string index $body $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    set cursor [expr {$index + 1}]
  }
  return "$kept[string range $body $cursor end]"
}

foreach port $::env(VIEW_ASYNC_INPUTS) {
  lassign [pin_span $text $port] start end
  set body [drop_timing_groups [string range $text $start $end]]
  set text [string replace $text $start $end $body]
  puts [format "%-24s %s" "asynchronous input" $port]
}

# -----------------------------------------------------------------------------
# False ports of the mode
# -----------------------------------------------------------------------------

# The model also drops the false paths given with -to, so the outputs that
# the mode never samples come out with clock-to-output arcs. Every false port
# of the mode loses its timing groups and keeps its pin group. Inputs made
# false with -from come out without groups, but their pins must be there.
set sdc_dir     [file dirname $::env(FLOW_SDC)]
set false_list  [false_ports [list $::env(FLOW_SDC) $sdc_dir/$top.common.sdc]]
set false_drops 0
foreach port $false_list {
  lassign [pin_span $text $port] start end
  set body   [string range $text $start $end]
  set groups [regexp -all {\n[ \t]*timing\(\)[ \t]*\{} $body]
  if {$groups} {
    set text [string replace $text $start $end [drop_timing_groups $body]]
    puts [format "%-24s %-24s %d timing groups" "false path" $port $groups]
    incr false_drops $groups
  }
}
puts [format "%-24s %d ports, %d timing groups removed" "false paths" [llength $false_list] $false_drops]

set out [open $final_dir/$view.lib w]
puts -nonewline $out $text
close $out
