# =============================================================================
# settings.tcl
# Layout settings of mim_top, by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Platform
# -----------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform_dir/lef/fakeram7_64x256.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Slow corner, LVT and SLVT, macros last
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_pattern fake*
set macro_libs [list \
  $lib_dir/fakeram7_64x256.lib \
  $lib_dir/fakeregfile_128x64.lib]

set rc_script $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin, and the x1p and xp33 cells are too weak for repair
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp33_ASAP7_75t_*
  ICGx*DC_ASAP7_75t_*
}

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The released outline is fixed, because the chip has placed it. Its
# derivation from the cell area stays in the physical datasheet, and the
# floorplan stops when the netlist no longer fills it to the target.
set die_width          246.834
set die_height         176.31
set target_utilization 0.62
set utilization_tolerance 0.005
set die_aspect         1.4
set core_margin        1.08

# Macro origins on this pitch sit on the rows and put the SRAM pins on M4 tracks
set macro_pitch_y      2.16

set capture_band       15.0
set logic_row          20.0
set north_band         2.16
set group_count        4
set group_max_util     0.60

set halo_x             2.16
set halo_y             2.16
set pin_keepout        4.32
set hist_channel       20.52
set fence_fanout       8

set tap_distance       25
set row_min_width      14.0

# -----------------------------------------------------------------------------
# Reserved M7 tracks
# -----------------------------------------------------------------------------

set reserved_layer     M7
set reserved_period    3
set reserved_offset    0

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set grt_adjustment     {M2 0.25 M3 0.25 M4 0.25 M5 0.20 M6 0.20 M7 0.10}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width         0.018
set m5_width           0.12
set m5_pitch           5.4
set m6_width           0.288
set m6_pitch           5.4
set m8_width           1.6
set m8_pitch           5.4
set m9_width           1.6
set m9_pitch           8.0
set stack_every        10

set power_density      2.3
set bump_pitch         50.0
set bump_pad           16.0
set ir_limit_pct       3.0
set lb_sram_mw         3.5
set hist_sram_mw       1.2

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_layer_ns       M5
set pin_layer_we       M4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_swap          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set core_chains        16
set apb_chain          16
set chain_limit        1000
set sync_first_pattern *sync_first*
set scan_out_buffer    BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density      0.70
