# =============================================================================
# edit.tcl
# Revision 1.1 register edit on the routed 1.0 database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $start_db
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set block     [ord::get_db_block]
set db        [ord::get_db]
set registers [register_table]

# Names of every start cell, so that later stages tell new cells apart
set out [open $start_cells w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    puts $out [$inst getName]
  }
}
close $out
set start_places [cell_places]

extract_routed
timing_summary $report_dir/eco_before.rpt

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# $name master, placed at the centre of $near until legalization
proc add_cell {name master near} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name"
  }
  lassign $near x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: cannot create net $name"
  }
  return $net
}

# $pins as a list of pin and net
proc wire_cell {cell pins} {
  foreach {pin net} $pins {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$cell getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# -----------------------------------------------------------------------------
# Sources of the new logic
# -----------------------------------------------------------------------------

# Register outputs are QN, so each register's net carries its complement.
# The request fields are taken from their named nets, which the crossing
# constraints bound.
set threshold_low {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend threshold_low [register "u_regs.err_threshold\[$bit\]"]
}
set read_data_0   [register "u_regs.reg_rdata\[0\]"]
set valid_n       [pin_net [register u_apb_bridge.reg_valid] QN]
set pending_n     [pin_net [register u_regs.ro_pending] QN]
set done_n        [pin_net [register u_hist_readout.ro_done] QN]
set write         [named_net xfer_write]
for {set bit 0} {$bit < 12} {incr bit} {
  set address($bit) [named_net "xfer_addr\\\[$bit\\\]"]
}

set near_threshold [inst_center [lindex $threshold_low 0]]
set near_read      [inst_center $read_data_0]

# The core reset leaves its synchronizer inverted on QN, so that net is the
# active-high reset. The copy of it nearest the threshold is taken from its
# tree of plain buffers.
proc nearest_copy {net near} {
  set best      $net
  set best_dist [distance [inst_center [[driver_of $net] getInst]] $near]
  set queue     [list $net]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      foreach iterm [$item getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![string match BUF* [$master getName]]} {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
          continue
        }
        set dist [distance [inst_center [$iterm getInst]] $near]
        if {$dist < $best_dist} {
          set best      [$output getNet]
          set best_dist $dist
        }
        lappend next [$output getNet]
      }
    }
    set queue $next
  }
  return $best
}

set reset [nearest_copy [pin_net [register u_core_rst_sync.sync_second] QN] $near_threshold]
puts "eco: core reset taken from [$reset getName]"

# -----------------------------------------------------------------------------
# Decode of the commit and of the ID read
# -----------------------------------------------------------------------------

# Addresses 0x028 and 0x000 share zeros in bits 11 to 6, 4, 1 and 0. Each
# enable also carries the valid transfer and the inactive reset.
foreach {name a b c} {0 11 10 9  1 8 7 6  2 4 1 0} {
  set zeros($name) [add_net eco1_address_zeros_$name]
  wire_cell [add_cell eco1_address_zeros_${name}_gate NOR3x1_ASAP7_75t_L $near_threshold] \
    [list A $address($a) B $address($b) C $address($c) Y $zeros($name)]
}

set valid_live [add_net eco1_valid_live]
wire_cell [add_cell eco1_valid_live_gate NOR2x1_ASAP7_75t_L $near_threshold] \
  [list A $valid_n B $reset Y $valid_live]

set register_access [add_net eco1_register_access]
wire_cell [add_cell eco1_register_access_gate AND4x1_ASAP7_75t_L $near_threshold] \
  [list A $zeros(0) B $zeros(1) C $zeros(2) D $valid_live Y $register_access]

# ERR_THRESH_HI at 0x028: bits 5 and 3 set, bit 2 clear
set address_2_n [add_net eco1_address_2_n]
wire_cell [add_cell eco1_address_2_n_gate INVx1_ASAP7_75t_L $near_threshold] \
  [list A $address(2) Y $address_2_n]

set commit [add_net eco1_commit]
wire_cell [add_cell eco1_commit_gate AND5x1_ASAP7_75t_L $near_threshold] \
  [list A $register_access B $write C $address(5) D $address(3) E $address_2_n Y $commit]

set keep [add_net eco1_keep]
wire_cell [add_cell eco1_keep_gate NOR2x1_ASAP7_75t_L $near_threshold] \
  [list A $commit B $reset Y $keep]

# ID at 0x000 on a read, unless the readout's answer takes the cycle
set write_n [add_net eco1_write_n]
wire_cell [add_cell eco1_write_n_gate INVx1_ASAP7_75t_L $near_read] \
  [list A $write Y $write_n]

set id_zeros [add_net eco1_id_zeros]
wire_cell [add_cell eco1_id_zeros_gate NOR3x1_ASAP7_75t_L $near_read] \
  [list A $address(5) B $address(3) C $address(2) Y $id_zeros]

set readout_idle [add_net eco1_readout_idle]
wire_cell [add_cell eco1_readout_idle_gate OR2x2_ASAP7_75t_L $near_read] \
  [list A $pending_n B $done_n Y $readout_idle]

set id_read [add_net eco1_id_read]
wire_cell [add_cell eco1_id_read_gate AND4x1_ASAP7_75t_L $near_read] \
  [list A $register_access B $write_n C $id_zeros D $readout_idle Y $id_read]

# -----------------------------------------------------------------------------
# ID bit 0
# -----------------------------------------------------------------------------

# Revision 1.1 reads 0x4D494D11, so bit 0 of the read data also rises on a
# read of ID. The reset is already in id_read through register_access.
set data_pin [$read_data_0 findITerm D]
set data_old [$data_pin getNet]
set data_new [add_net eco1_read_data_0]
move_pin $data_pin $data_new
wire_cell [add_cell eco1_read_data_0_gate OR2x2_ASAP7_75t_L $near_read] \
  [list A $data_old B $id_read Y $data_new]

# -----------------------------------------------------------------------------
# Held low word and the commit
# -----------------------------------------------------------------------------

# Cells of the fan-in of $net, back to registers, macros and ports
proc fanin_cone {net} {
  set cone  [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach item $queue {
      set driver [driver_of $item]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[dict exists $cone [$inst getName]] || [$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set queue $next
  }
  return $cone
}

# The 1.0 next-state logic of threshold bit b is the low write merged into
# the bit itself. It becomes the held word's logic by taking its feedback
# from the held bit. That is only sound where every cell on the feedback path
# serves this bit alone, which is checked before any pin moves.
proc feedback_pins {register} {
  set output [pin_net $register QN]
  set data   [pin_net $register D]
  set cone   [fanin_cone $data]
  set pins   {}
  set path   [dict create]
  set queue  [list $output]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![dict exists $cone [$inst getName]]} {
          continue
        }
        if {$net eq $output} {
          lappend pins $iterm
        }
        if {![dict exists $path [$inst getName]]} {
          dict set path [$inst getName] $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  dict for {name inst} $path {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]] > 0} {
      error "eco: $name on the feedback of [$register getName] drives a port"
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      if {$load_inst ne $register && ![dict exists $cone [$load_inst getName]]} {
        error "eco: $name on the feedback of [$register getName] also drives [$load_inst getName]"
      }
    }
  }
  if {[llength $pins] == 0} {
    error "eco: no feedback of [$register getName] in its next-state logic"
  }
  return $pins
}

# Every bit is checked before the first edit
set feedback {}
foreach threshold $threshold_low {
  lappend feedback [feedback_pins $threshold]
}

set held_low {}
for {set bit 0} {$bit < 32} {incr bit} {
  set threshold [lindex $threshold_low $bit]
  set near      [inst_center $threshold]

  set held [add_cell "u_regs.thresh_held\\\[$bit\\\]\$_SDFFE_PP1P_" SDFHx1_ASAP7_75t_L $near]
  set held_out [add_net eco1_thresh_held_$bit]
  wire_cell $held [list QN $held_out SE [pin_net $threshold SE]]
  lappend held_low $held

  # The merged low write now loads the held bit
  set merged [pin_net $threshold D]
  [$threshold findITerm D] disconnect
  wire_cell $held [list D $merged]
  foreach pin [lindex $feedback $bit] {
    move_pin $pin $held_out
  }

  # The threshold bit takes the held bit on a commit and keeps its value
  # otherwise. Both selects are low in reset, so the AOI gives 1, the reset
  # value, from the complements on QN.
  set next [add_net eco1_thresh_next_$bit]
  wire_cell [add_cell eco1_thresh_next_${bit}_gate AOI22x1_ASAP7_75t_L $near] \
    [list A1 $commit A2 $held_out B1 $keep B2 [pin_net $threshold QN] Y $next]
  wire_cell $threshold [list D $next]

  # Scan: the held bit shifts in just ahead of its threshold bit
  set scan_in [pin_net $threshold SI]
  wire_cell $held [list SI $scan_in]
  move_pin [$threshold findITerm SI] $held_out
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place_new_cells
check_unmoved $start_places
connect_supplies

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Each new register hangs on the nearest ungated leaf of core_clk that has
# room for it under the fullest leaf's sink count
set leaves {}
foreach item [clock_nets core_clk] {
  lassign $item net level gated
  if {$gated || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  dict set leaves [$net getName] [list $net $sinks [inst_center [[driver_of $net] getInst]]]
}

foreach held $held_low {
  set best ""
  set best_dist 0
  dict for {name leaf} $leaves {
    lassign $leaf net sinks place
    if {$sinks >= $leaf_sink_limit} {
      continue
    }
    set dist [distance $place [inst_center $held]]
    if {$best eq "" || $dist < $best_dist} {
      set best $name
      set best_dist $dist
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf with room for [$held getName]"
  }
  lassign [dict get $leaves $best] net sinks place
  wire_cell $held [list CLK $net]
  dict set leaves $best [list $net [expr {$sinks + 1}] $place]
  puts [format "eco: %-40s on %-28s %6.1f um" [$held getName] $best [microns $best_dist]]
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_edit_drc.rpt -or_seed $route_seed -verbose 1

save_stage 12_eco_edit

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco_edit

set out [open $report_dir/eco_cells.txt w]
foreach inst [new_cells] {
  puts $out [format "%-44s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $out

extract_routed
timing_summary $report_dir/eco_edit_timing.rpt
report_checks -path_delay max -scene slow -through [get_nets eco1_*] -group_path_count 5 -digits 1 \
  > $report_dir/eco_edit_paths.rpt
report_checks -path_delay min -scene fast -through [get_nets eco1_*] -group_path_count 5 -digits 1 \
  >> $report_dir/eco_edit_paths.rpt
