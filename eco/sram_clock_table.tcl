# =============================================================================
# sram_clock_table.tcl
# Clock and path figures of the histogram SRAMs
# =============================================================================

# One line a histogram SRAM clock pin: its driver, late arrival and slew at
# SS, early arrival at FF, and the worst slacks of the paths that it clocks.
# Where a gate drives the pin through its buffer, the gate's enable slacks
# and the gate's output slew follow.
proc sram_clock_table {file_name title} {
  set out [open $file_name w]
  puts $out "# $title"
  puts $out [format "%-48s %-5s %-22s %8s %8s %8s %8s %8s %8s" sram pin driver \
    ss_late ff_early ss_slew in_setup in_hold out_setup]
  set gate_lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set sram [get_full_name [get_cells [$inst getName]]]
    foreach clock_pin {rclk wclk} {
      set pin    [get_pins $sram/$clock_pin]
      set driver [driver_of [pin_net $inst $clock_pin]]
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        if {($clock_pin eq "rclk") == [string match {r*} $name]} {
          lappend inputs [get_pins $sram/$name]
        }
      }
      set in_setup  [tcl::mathfunc::min {*}[lmap p $inputs {get_property $p slack_max}]]
      set in_hold   [tcl::mathfunc::min {*}[lmap p $inputs {get_property $p slack_min}]]
      set out_setup "-"
      if {$clock_pin eq "rclk"} {
        set path [find_timing_paths -path_delay max -from $pin]
        if {[llength $path]} {
          set out_setup [format %.1f [get_property [lindex $path 0] slack]]
        }
      }
      puts $out [format "%-48s %-5s %-22s %8.1f %8.1f %8.1f %8.1f %8.1f %8s" $sram $clock_pin \
        [[[$driver getInst] getMaster] getName] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_property $pin slew_max] $in_setup $in_hold $out_setup]

      set buffer [$driver getInst]
      if {[[$buffer getMaster] findMTerm A] eq "NULL"} {
        continue
      }
      set gate [driver_of [pin_net $buffer A]]
      if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
        continue
      }
      set gate_name [get_full_name [get_cells [[$gate getInst] getName]]]
      lappend gate_lines [format "%-64s %8.1f %8.1f %8.1f %8.1f" $gate_name \
        [get_property [get_pins $gate_name/CLK] arrival_max_rise] [get_property [get_pins $gate_name/GCLK] slew_max] \
        [get_property [get_pins $gate_name/ENA] slack_max] [get_property [get_pins $gate_name/ENA] slack_min]]
    }
  }
  if {[llength $gate_lines]} {
    puts $out ""
    puts $out [format "%-64s %8s %8s %8s %8s" gate ss_clock ss_slew ena_setup ena_hold]
    puts $out [join $gate_lines \n]
  }
  close $out
}
