# =============================================================================
# finish.tcl
# Fill, chains and final views of the ECO
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $layout_dir/14_eco_scan_hold.odb
read_stage_constraints 1
set_thread_count $route_threads

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------

filler_placement $filler_cells
connect_supplies
check_placement -verbose

save_stage 11_finish

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The register that shifts into $inst, back through the hold buffers
proc scan_source {inst} {
  set net [pin_net $inst SI]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] findMTerm CLK] ne "NULL"} {
      return $source
    }
    set net [pin_net $source A]
  }
  return ""
}

# Each chain of the start is read again from its scan input, and a new
# register found ahead of a start register joins the chain there
set new [dict create]
foreach inst [new_cells] {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set new [$inst getName] 1
  }
}
set in  [open $::env(ECO_START_CHAINS)]
set out_lines {}
set chain_lines {}
set header ""
set joined 0
proc flush_chain {} {
  global header chain_lines out_lines
  if {$header ne ""} {
    lset header 3 [llength $chain_lines]
    lappend out_lines [join $header " "]
    lappend out_lines {*}$chain_lines
  }
  set chain_lines {}
}
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    if {$line ne ""} {
      lappend out_lines $line
    }
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    flush_chain
    set header $line
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    error "eco: chain register $line is not in the database"
  }
  set source [scan_source $inst]
  if {$source ne "" && [dict exists $new [$source getName]]} {
    lappend chain_lines [string map {\\ ""} [$source getName]]
    dict unset new [$source getName]
    incr joined
  }
  lappend chain_lines $line
}
flush_chain
close $in
if {[dict size $new] > 0} {
  error "eco: new registers outside every chain: [dict keys $new]"
}
file mkdir $block_dir/scan
set out [open $block_dir/scan/chains.txt w]
puts $out [join $out_lines \n]
close $out
puts "eco: $joined new registers joined the scan chains"

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------

file mkdir $final_dir
write_def $final_dir/$top.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $final_dir/$top.v
write_sdc $final_dir/$top.sdc

extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$top.spef

set cell_gds [lmap lef $cell_lefs {
  string map {_1x_ _ .lef .gds /lef/ /gds/} $lef
}]
exec klayout -zz -r $flow_dir/gds.py \
  -rd def_file=$final_dir/$top.def -rd gds_file=$final_dir/$top.gds -rd tech_file=$klayout_tech \
  -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd cell_gds=[join $cell_gds] \
  -rd black_boxes=[join [list fakeram7_64x256 fakeregfile_128x64]] >@ stdout 2>@ stderr

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set out [open $report_dir/eco_cells.txt w]
foreach inst [new_cells] {
  puts $out [format "%-44s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $out

read_spef $final_dir/$top.spef
cell_summary $report_dir/finish_summary.rpt
timing_summary $report_dir/finish_timing.rpt
