# =============================================================================
# pins.tcl
# Port placement of mim_top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]

# Bits of a bus in index order
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      lappend bits [list 0 $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# -----------------------------------------------------------------------------
# South edge: LLR bus in lane order
# -----------------------------------------------------------------------------

set llr_data  [bus llr_data]
set lanes     [expr {[llength $llr_data] / 64}]
set lane_w    [expr {$die_w / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [expr {$lane * $lane_w + 0.2 * $lane_w}]
  set x1 [expr {$x0 + 0.6 * $lane_w}]
  set_io_pin_constraint -pin_names [lrange $llr_data [expr {64 * $lane}] [expr {64 * $lane + 63}]] \
    -region bottom:[span $x0 $x1] -group -order
}
set centre [expr {$die_w / 2.0}]
set_io_pin_constraint -pin_names llr_valid -region bottom:[span [expr {$centre - 2.0}] [expr {$centre + 2.0}]]

# -----------------------------------------------------------------------------
# North edge: corrected bits in lane order, clock and reset at the centre
# -----------------------------------------------------------------------------

set cb_data [bus cb_data]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set x0 [expr {$lane * $lane_w + 0.2 * $lane_w}]
  set x1 [expr {$x0 + 0.6 * $lane_w}]
  set_io_pin_constraint -pin_names [lrange $cb_data [expr {8 * $lane}] [expr {8 * $lane + 7}]] \
    -region top:[span $x0 $x1] -group -order
}
set_io_pin_constraint -pin_names {core_clk core_rst_n} \
  -region top:[span [expr {$centre - 1.5}] [expr {$centre + 1.5}]] -group -order
set_io_pin_constraint -pin_names {cb_valid cb_frame} \
  -region top:[span [expr {$centre + 1.5}] [expr {$centre + 4.5}]] -group -order

# -----------------------------------------------------------------------------
# West edge: scan chains by stripe, APB and monitor outputs in the upper band
# -----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_y0 [microns [$core yMin]]
set core_h  [microns [expr {[$core yMax] - [$core yMin]}]]

# Chain k is stitched in the k-th stripe from the south, and starts and ends
# at the west edge, so its two ports sit at that stripe
set scan_in  [bus scan_in]
set scan_out [bus scan_out]
set stripe_h [expr {$core_h / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set y0 [expr {$core_y0 + ($chain + 0.25) * $stripe_h}]
  set y1 [expr {$core_y0 + ($chain + 0.75) * $stripe_h}]
  set_io_pin_constraint -pin_names [list [lindex $scan_in $chain] [lindex $scan_out $chain]] \
    -region left:[span $y0 $y1] -group -order
}

set band_y0 0.0
foreach inst [macros_of fakeram7_64x256 *] {
  set band_y0 [expr {max($band_y0, [microns [[$inst getBBox] yMax]] + $halo_y)}]
}
set control [concat \
  [list [lindex $scan_in $apb_chain] [lindex $scan_out $apb_chain] scan_en] \
  {mon_alarm mon_interval_done presetn pclk apb_psel apb_penable apb_pwrite} \
  [bus apb_paddr] [bus apb_pstrb] [bus apb_pprot] [bus apb_pwdata] \
  [bus apb_prdata] {apb_pready apb_pslverr}]
set_io_pin_constraint -pin_names $control -region left:[span $band_y0 [expr {$die_h - 2.0}]] -group -order

place_pins -hor_layers $pin_layer_we -ver_layers $pin_layer_ns -corner_avoidance 2.0

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $report_dir/pins.rpt w]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  puts $report [format "%-18s %8.3f %8.3f %s" [$bterm getName] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[[lindex [$pin getBoxes] 0] getTechLayer] getName]]
}
close $report

save_stage 4_pins
