# =============================================================================
# scan.tcl
# Scan flip-flop swap of mim_top
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_pins

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and Vt. The pin sets
# differ, so each flop is rebuilt under its own name rather than swapped.
set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend others [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

connect_supplies

set report [open $report_dir/scan_swap.rpt w]
puts $report [format "%-24s %d" "flip-flops swapped" $swapped]
puts $report [format "%-24s %d" "other sequential cells" [llength $others]]
foreach name $others {
  puts $report "  $name"
}
close $report
puts [exec cat $report_dir/scan_swap.rpt]

if {[llength $others]} {
  error "scan: [llength $others] sequential cells have no scan twin"
}

save_stage 5_scan
