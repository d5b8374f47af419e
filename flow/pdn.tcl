# =============================================================================
# pdn.tcl
# Power grid of mim_top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_reserve

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# Straps come in pairs, VSS first. Each M8 strap is centred on an M6 strap of
# its own net, so the via stacks between them need no M7 strap.
set core_y0   [microns [[$block getCoreArea] yMin]]
set m6_offset 0.513
set m8_offset [expr {$m6_offset + $m6_width / 2.0 - $m8_width / 2.0 + $m6_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
  -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2.0 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# The core M5 straps cross every SRAM and join its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# A fakeregfile_128x64 draws about 45 A/mm2 on the workload, six times the
# core's mean. Over each one the M5 straps come every quarter pitch instead
# of every half, on the core's positions and midway between them, joined to
# the SRAM's M4 supply pins and to the M6 straps. A macro grid with straps
# of its own takes the place of the core's straps over the macro, and its
# offset counts from the macro's edge.
set core_x0  [microns [[$block getCoreArea] xMin]]
set regfiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set x0     [microns [[$inst getBBox] xMin]]
  set offset [expr {fmod($core_x0 + 0.300 - $x0, $m5_pitch / 4.0)}]
  if {$offset < 0} {
    set offset [expr {$offset + $m5_pitch / 4.0}]
  }
  set grid   regfile_[incr regfiles]
  set name   [regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$name\$"] \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 4.0 - $m5_width}] \
    -pitch [expr {$m5_pitch / 2.0}] -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen

# -----------------------------------------------------------------------------
# M6 to M8 via stacks
# -----------------------------------------------------------------------------

# A stack is a V6 and a V7 cut on the first free M7 track after a reserved
# one, with an M7 pad for the layer's minimum area. One such track in ten
# carries stacks, so M7 routes lose one free track in twenty where they
# cross an M8 strap. Over a fakeregfile_128x64 every such track carries one,
# for its current density.
set m6     [$tech findLayer M6]
set m7     [$tech findLayer M7]
set m8     [$tech findLayer M8]
set via67  [$tech findVia VIA67]
set via78  [$tech findVia VIA78]
set pad_w  [expr {[$m7 getWidth] / 2}]
set pad_h  [dbu 0.035]
set m7_x   [[$block findTrackGrid $m7] getGridX]

set stack_tracks {}
set index 0
foreach x $m7_x {
  if {$index % $reserved_period == ($reserved_offset + 1) % $reserved_period} {
    lappend stack_tracks $x [expr {($index / $reserved_period) % $stack_every == 0}]
  }
  incr index
}

set dense_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend dense_boxes [$inst getBBox]
  }
}

proc over_dense {x y} {
  foreach box $::dense_boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

set stacks 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach lower [strap_boxes $net $m6] {
    foreach upper [strap_boxes $net $m8] {
      if {[$upper yMin] > [$lower yMin] || [$upper yMax] < [$lower yMax]} {
        continue
      }
      set y    [expr {([$lower yMin] + [$lower yMax]) / 2}]
      set x_lo [expr {max([$lower xMin], [$upper xMin]) + [dbu 0.1]}]
      set x_hi [expr {min([$lower xMax], [$upper xMax]) - [dbu 0.1]}]
      foreach {x sparse} $stack_tracks {
        if {$x < $x_lo || $x > $x_hi || !($sparse || [over_dense $x $y])} {
          continue
        }
        odb::dbSBox_create $swire $via67 $x $y STRIPE
        odb::dbSBox_create $swire $via78 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_w}] [expr {$y - $pad_h}] \
          [expr {$x + $pad_w}] [expr {$y + $pad_h}] STRIPE
        incr stacks
      }
    }
  }
}
puts "pdn: $stacks via stacks from M6 to M8"

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
