# =============================================================================
# synth.tcl
# Slow-corner synthesis of the monitor
# =============================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top       [setting TOP mim_top]
set lanes     [setting LANES 16]
set out_dir   [setting SYNTH_DIR build/$top/synth]
set platform  [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set func_sdc  [setting FUNC_SDC constraints/$top.func.sdc]
set rtl_files $argv

file mkdir $out_dir
set_thread_count [setting THREADS 8]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first: it sets the units and is the flavour of the flops
set lib_dir $platform/lib/NLDM
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach name [list \
      INVBUF_${vt}_SS_nldm_220122.lib.gz \
      SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      AO_${vt}_SS_nldm_211120.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz \
      SEQ_${vt}_SS_nldm_220123.lib] {
    lappend liberty_files $lib_dir/asap7sc7p5t_$name
  }
}

# The SRAM views are typical only
lappend liberty_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_128x64.lib

read_liberty $liberty_files

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeregfile_128x64.lef]
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Cells barred from mapping
# -----------------------------------------------------------------------------

# The layout swaps every DFFHQN for its SDFH twin after the floorplan, so only
# flops with a scan twin may be mapped. DFFHQx4 and DFFLQx4 have none, and no
# scan flop has an asynchronous set or reset. The xp and x1p sizes are barred
# as in the platform, to ease pin access and congestion.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DHLx* DLLx*
  SDF* ICG*
}

# The RTL instantiates this clock gate through its own wrapper
unset_dont_use ICGx1_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Design and registers
# -----------------------------------------------------------------------------

# Registers stay one to one with the RTL and store its polarity, so the RTL
# check and the equivalence check can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n presetn}

read_rtl -top $top -parameter LANES=$lanes $rtl_files
link_design $top

# An enable that is always on would otherwise remove its clock gate
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

read_sdc -read_dir /opt/signoff $func_sdc

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

# A leak price of 0.1 in place of 0.04 holds SLVT near a fifth of the cells,
# under the 28% ceiling. The 5% derate on top of the constraints leaves room
# for placement. Nets to eight or more data pins get their buffers here, so
# the path report shows them as the layout will. A faster grade sets its own
# figures.
set_layout_estimate -figures [setting SYNTH_FIGURES {leak_price 0.1 derate 0.05 pin_trees 8}]

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results                            > $out_dir/results.txt
report_cell_usage -flat                   > $out_dir/cells.txt
report_checks -path_count 20              > $out_dir/paths.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_estimate -path_count 4             > $out_dir/estimate.txt
report_memories                           > $out_dir/memories.txt
report_self_check                         > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv
write_reference -findings $out_dir/ref.found $out_dir/ref.v

set listing [open $out_dir/liberty.txt w]
puts $listing [join $liberty_files \n]
close $listing

# Vt share over the standard cells, macros left out
array set count {LVT 0 SLVT 0 other 0}
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    *_ASAP7_75t_L  { incr count(LVT) }
    *_ASAP7_75t_SL { incr count(SLVT) }
    fake*          { incr macros }
    default        { incr count(other) }
  }
}
set total [expr {$count(LVT) + $count(SLVT) + $count(other)}]
set report [open $out_dir/vt_share.txt w]
puts $report [format "%-8s %8s %8s" flavour cells share]
foreach vt {LVT SLVT other} {
  puts $report [format "%-8s %8d %7.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
puts $report [format "%-8s %8d" total $total]
puts $report [format "%-8s %8d" macros $macros]
close $report

# A netlist over the SLVT ceiling is not written
set slvt_share [expr {100.0 * $count(SLVT) / max($total, 1)}]
if {$slvt_share > 28.0} {
  error [format "SLVT share %.1f%% is over the 28%% ceiling" $slvt_share]
}

write_netlist $out_dir/$top.v
