# =============================================================================
# port_timing.tcl
# Port setup, hold and clock-to-output of one mode
# =============================================================================

# Ports that the mode makes false as a whole, from each set_false_path that
# names ports alone after -from or -to. The port query is evaluated as the
# constraints write it. A false path of another form that ends at a port is
# refused, because the model drops it and the views would keep its arcs.
proc false_ports {sdc_files} {
  set ports {}
  foreach sdc $sdc_files {
    set in [open $sdc]
    set lines [split [string map [list "\\\n" " "] [read $in]] \n]
    close $in
    foreach line $lines {
      set line [string trim $line]
      if {![regexp {^set_false_path\s+(.*)$} $line -> arguments]} {
        continue
      }
      set partial [regexp {(^|\s)-(setup|hold|rise|fall)\M} $arguments]
      if {!$partial && [regexp {^-(?:from|to)\s+\[(get_ports\s[^][]*)\]$} $arguments -> query]} {
        set matched [uplevel #0 $query]
        if {![llength $matched]} {
          error "no port matches the false path $query in [file tail $sdc]"
        }
        foreach port $matched {
          lappend ports [get_full_name $port]
        }
      } elseif {[regexp {(^|\s)-to\s+\[get_ports\M} $arguments] \
                  || (!$partial && [string match *get_ports* $arguments])} {
        error "false path not taken into the views in [file tail $sdc]: $line"
      }
    }
  }
  return [lsort -unique -dictionary $ports]
}

# An unbounded slack stands for no timed path
proc port_slack {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Setup and hold in ps before and after the clock edge at the clock port, and
# the latest and earliest output change after it. Each clock is taken alone
# with a zero port delay and the clocks made exclusive, so a port is measured
# only against the clock that captures or launches it. The uncertainty is set
# to zero, because the views leave it to the chip.
proc write_port_timing {file_name async_inputs} {
  set clocks [all_clocks]
  set clock_ports {}
  foreach clock $clocks {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend inputs $name
    }
  }

  set_clock_uncertainty 0 $clocks
  if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
  }

  set out [open $file_name w]
  puts $out "port\tclock\tkind\tps"
  foreach clock $clocks {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay  0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [all_outputs]

    foreach name $inputs {
      set port  [get_ports $name]
      set setup [port_slack [get_property $port slack_max]]
      set hold  [port_slack [get_property $port slack_min]]
      if {$name in $async_inputs} {
        # Bound slack of the reset wire, which has no hold check
        if {$setup ne ""} {
          puts $out [format "%s\t%s\tbound\t%.2f" $name $clock_name $setup]
        }
        if {$hold ne ""} {
          puts $out [format "%s\t%s\thold\t%.2f" $name $clock_name [expr {-$hold}]]
        }
        continue
      }
      if {$setup ne ""} {
        puts $out [format "%s\t%s\tsetup\t%.2f" $name $clock_name [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        puts $out [format "%s\t%s\thold\t%.2f" $name $clock_name [expr {-$hold}]]
      }
    }

    foreach port [all_outputs] {
      set name [get_full_name $port]
      set late  [port_slack [get_property $port slack_max]]
      set early [port_slack [get_property $port slack_min]]
      if {$late ne ""} {
        puts $out [format "%s\t%s\tmax\t%.2f" $name $clock_name [expr {$period - $late}]]
      }
      if {$early ne ""} {
        puts $out [format "%s\t%s\tmin\t%.2f" $name $clock_name $early]
      }
    }
  }
  close $out
}
