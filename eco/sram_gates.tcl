# =============================================================================
# sram_gates.tcl
# Histogram SRAM port clock gates on the routed 1.3 database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clock_table.tcl]

open_database $start_db
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Names of every start cell, so that later stages tell new cells apart
set out [open $start_cells w]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    puts $out [$inst getName]
  }
}
close $out
set start_places [cell_places]

# Master of every start cell, to show that none was resized
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}

extract_routed
timing_summary $report_dir/sram_gates_before.rpt
sram_clock_table $report_dir/sram_clock_before.rpt "Histogram SRAM clocks of revision 1.3 in ps, before the gates"

# -----------------------------------------------------------------------------
# Ports of the histogram SRAMs
# -----------------------------------------------------------------------------

# The gate takes the wrapper's name from the RTL, so that the netlist and
# the layout name it alike. The buffer after it drives the 25 fF clock pin,
# which no gate of the library drives within the clock slew limit.
set gate_master   ICGx1_ASAP7_75t_L
set buffer_master BUFx12f_ASAP7_75t_L
set ports {
  read  rclk ren_in u_read_cg
  write wclk wen_in u_write_cg
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 8} {
  error "gates: [llength $srams] histogram SRAMs, 8 expected"
}

# Each SRAM's two clock pins share the leaf net of one tree buffer, its
# enables come from the wrapper's logic, and its copy's data clock gate
# gives the net of scan_en
set plan {}
foreach sram $srams {
  set name [$sram getName]
  if {![regexp {^(.*)u_hist_sram\.u_sram$} $name -> copy]} {
    error "gates: $name is not inside a histogram SRAM wrapper"
  }
  set leaf [pin_net $sram rclk]
  if {[[pin_net $sram wclk] getName] ne [$leaf getName]} {
    error "gates: $name has its clock pins on two nets"
  }
  set leaf_driver [driver_of $leaf]
  if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    error "gates: the clock leaf [$leaf getName] of $name has no tree buffer"
  }
  set data_gate [$block findInst ${copy}u_data_cg.u_icg]
  if {$data_gate eq "NULL"} {
    error "gates: no data clock gate in ${copy}"
  }
  set scan_net [pin_net $data_gate SE]
  foreach {port clock_pin enable_pin wrapper} $ports {
    lappend plan [list $sram $copy $port $clock_pin $leaf [pin_net $sram $enable_pin] $scan_net $wrapper]
  }
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Gates and buffers
# -----------------------------------------------------------------------------

# Every net that gains or loses a pin loses its wires before the route
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "gates: cannot create $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The histogram channels are fenced, so a cell aimed inside one joins its
# group before legalization, as every cell there is
set region_groups {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend region_groups [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc join_region {inst} {
  lassign [inst_center $inst] x y
  foreach entry $::region_groups {
    lassign $entry group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      return [$group getName]
    }
  }
  return ""
}

set mapping {}
set number 0
foreach entry $plan {
  lassign $entry sram copy port clock_pin leaf enable scan_net wrapper
  set copy_index [regsub -all {\D} [lindex [split $copy .] 0] ""]
  set pin   [$sram findITerm $clock_pin]
  lassign [$pin getAvgXY] found px py

  # Gate beside the leaf's buffer, clock buffer beside the pin
  lassign [inst_center [[driver_of $leaf] getInst]] lx ly
  set gate   [new_cell $gate_master "${copy}u_hist_sram.${wrapper}.u_icg" $lx $ly]
  set buffer [new_cell $buffer_master "sram_gclk_buffer_c${copy_index}_$port" \
    [expr {($px + $lx) / 2}] $py]

  foreach inst [list $gate $buffer] {
    set group [join_region $inst]
    if {$group ne ""} {
      puts "gates: [$inst getName] joins $group"
    }
  }

  set gated_net [odb::dbNet_create $block "sram_gclk_c${copy_index}_$port"]
  set pin_net   [odb::dbNet_create $block "sram_pin_clk_c${copy_index}_$port"]
  $gated_net setSigType CLOCK
  $pin_net setSigType CLOCK

  [$gate findITerm CLK] connect $leaf
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_net
  [$gate findITerm GCLK] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  $pin disconnect
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net

  foreach net [list $leaf $enable $scan_net $gated_net $pin_net] {
    touch $net
  }
  lappend mapping [list [$gate getName] $gate_master [$leaf getName] [$enable getName] [$scan_net getName] \
    [$gated_net getName]]
  lappend mapping [list [$buffer getName] $buffer_master [$gated_net getName] [$pin_net getName] \
    "[$sram getName]/$clock_pin"]
  incr number
}
puts "gates: $number gates and $number buffers added, [dict size $touched] nets touched"

place_new_cells
check_unmoved $start_places
connect_supplies

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/sram_gates_drc.rpt -or_seed $route_seed -verbose 1

# No start cell removed, moved or given another master
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    puts "gates: $name resized"
    incr changed
  }
}
foreach name [dict keys $start_masters] {
  if {[$block findInst $name] eq "NULL"} {
    puts "gates: $name removed"
    incr changed
  }
}
check_unmoved $start_places
if {$changed > 0} {
  error "gates: $changed start cells changed"
}

save_stage 17_sram_gates

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report sram_gates

set out [open $report_dir/sram_gates_map.txt w]
puts $out "# New cells of revision 1.4 and their nets, written by eco/sram_gates.tcl"
puts $out "# gate:   name master clock_leaf enable scan_enable gated_clock"
puts $out "# buffer: name master gated_clock pin_clock sram_pin"
foreach line $mapping {
  puts $out [join $line " "]
}
close $out

set out [open $report_dir/sram_gates_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out

extract_routed
timing_summary $report_dir/sram_gates_timing.rpt
sram_clock_table $report_dir/sram_clock_gated.rpt "Histogram SRAM clocks in ps, gates routed, before hold repair"
