# =============================================================================
# metal.tcl
# Revision 1.3 from spare cells on the routed 1.2 database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_database $start_db
read_stage_constraints 1
route_layers
set_thread_count $route_threads

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set registers [register_table]

# Every cell of the base, fill and taps included, with its master and place
proc base_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_base [base_cells]

extract_routed
timing_summary $report_dir/metal_before.rpt

global_route -start_incremental

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

# Every pin that leaves or joins a net is logged, and every such net loses
# its wires before the incremental route
set touched [dict create]
set mapping {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc spare {cluster role} {
  set inst [$::block findInst ${cluster}_$role]
  if {$inst eq "NULL"} {
    error "metal: no spare ${cluster}_$role"
  }
  return $inst
}

# A spare pin leaves its tie net for $net
proc use_pin {inst pin net function} {
  set iterm [$inst findITerm $pin]
  set old   [$iterm getNet]
  if {$old ne "NULL" && ![string match spare_c*_one [$old getName]] && ![string match spare_c*_zero [$old getName]]} {
    error "metal: [$inst getName]/$pin is on [$old getName], not on a tie"
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::mapping [list [$inst getName] [[$inst getMaster] getName] $pin [$net getName] $function]
}

# A pin of the base moves from its net to $net
proc move_base_pin {inst pin net function} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  lappend ::mapping [list [$inst getName] [[$inst getMaster] getName] $pin [$net getName] $function]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "metal: cannot create net $name"
  }
  return $net
}

proc driver_inst {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "metal: [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc net_on {inst pin} {
  return [pin_net $inst $pin]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Loads of a net, as instance/pin
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nearest cluster to a point whose listed roles still have every input on
# a tie, leaving out the clusters already taken
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match TIE* [master_of $inst]]} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_c\d+_(one|zero)$} [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc nearest_cluster {point roles taken} {
  set best ""
  set best_dist 0
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_c\d+)_reg0$} [$inst getName] -> cluster] || [lsearch $taken $cluster] >= 0} {
      continue
    }
    set free 1
    foreach role $roles {
      if {![unused [spare $cluster $role]]} {
        set free 0
      }
    }
    set dist [distance [inst_center $inst] $point]
    if {$free && ($best eq "" || $dist < $best_dist)} {
      set best $cluster
      set best_dist $dist
    }
  }
  if {$best eq ""} {
    error "metal: no free cluster for $roles"
  }
  puts [format "metal: %s for %s at %.2f um" $best $roles [microns $best_dist]]
  return $best
}

# -----------------------------------------------------------------------------
# Sources in the 1.2 netlist
# -----------------------------------------------------------------------------

# The next state of every CTRL bit is one AO33 with the live reset on A1
# and B1, the keep select and the bit on A2 and A3, and the write select
# and its data bit on B2 and B3. The write select is the keep select
# inverted, and CTRL has its five bits in byte 0, so both selects already
# carry the address, the write, the valid transfer and apb_pstrb[0].
set keep   ""
set write  ""
set live   ""
for {set bit 0} {$bit < 5} {incr bit} {
  set ctrl   [register "u_regs.ctrl\[$bit\]"]
  set next   [driver_inst [net_on $ctrl D]]
  if {![string match AO33* [master_of $next]]} {
    error "metal: CTRL bit $bit is driven by [master_of $next], not an AO33"
  }
  set feedback [driver_inst [net_on $next A3]]
  if {![string match INV* [master_of $feedback]] || [net_on $feedback A] ne [net_on $ctrl QN]} {
    error "metal: CTRL bit $bit does not feed back on A3"
  }
  if {[string map {\\ ""} [[net_on $next B3] getName]] ne "xfer_wdata\[$bit\]"} {
    error "metal: CTRL bit $bit does not take xfer_wdata\[$bit\] on B3"
  }
  set inverter [driver_inst [net_on $next B2]]
  if {![string match INV* [master_of $inverter]] || [net_on $inverter A] ne [net_on $next A2]} {
    error "metal: CTRL bit $bit write select is not the keep select inverted"
  }
  if {[net_on $next A1] ne [net_on $next B1]} {
    error "metal: CTRL bit $bit has two reset terms"
  }
  foreach {name pin} {keep A2 write B2 live A1} {
    set net [net_on $next $pin]
    if {[set $name] eq ""} {
      set $name $net
    } elseif {[set $name] ne $net} {
      error "metal: CTRL bit $bit has another $name net"
    }
  }
}
puts "metal: CTRL keep [$keep getName], write [$write getName], live reset [$live getName]"

# The read multiplexer pairs each CTRL bit's QN with the CTRL address
# select, active low, in one OR group of an OA cell. The one net that every
# bit shares there is that select.
proc group_nets {iterm} {
  set inst  [$iterm getInst]
  set pin   [[$iterm getMTerm] getName]
  set group [string index $pin 0]
  set nets  {}
  foreach other [$inst getITerms] {
    set other_pin [[$other getMTerm] getName]
    if {[$other isInputSignal] && [string index $other_pin 0] eq $group && [$other getNet] ne "NULL"} {
      lappend nets [[$other getNet] getName]
    }
  }
  return $nets
}

set select_names ""
for {set bit 0} {$bit < 5} {incr bit} {
  set output [net_on [register "u_regs.ctrl\[$bit\]"] QN]
  set names {}
  foreach iterm [loads_of $output] {
    if {[string match OA* [master_of [$iterm getInst]]]} {
      foreach name [group_nets $iterm] {
        if {$name ne [$output getName]} {
          lappend names $name
        }
      }
    }
  }
  if {$select_names eq ""} {
    set select_names [lsort -unique $names]
  } else {
    set select_names [lmap name $select_names {expr {[lsearch $names $name] >= 0 ? $name : [continue]}}]
  }
}
if {[llength $select_names] != 1} {
  error "metal: CTRL read select not unique: $select_names"
}
set ctrl_select_n [named_net [lindex $select_names 0]]
puts "metal: CTRL read select, active low, [$ctrl_select_n getName]"

# Read data bit 5: D <- delay cells <- OAI21, whose B input is an AO21 of
# the two products of the read multiplexer and the invalid-read term. The
# bit reads 1 where a product is 0, so a new factor in product A1 adds a
# term to the bit.
set read_data_5 [register "u_regs.reg_rdata\[5\]"]
set cell [driver_inst [net_on $read_data_5 D]]
while {[string match HB* [master_of $cell]] || [string match BUF* [master_of $cell]]} {
  set cell [driver_inst [net_on $cell A]]
}
if {![string match OAI21* [master_of $cell]]} {
  error "metal: read data bit 5 ends in [master_of $cell], not an OAI21"
}
set read_or [driver_inst [net_on $cell B]]
if {![string match AO21* [master_of $read_or]]} {
  error "metal: read data bit 5 product sum is [master_of $read_or], not an AO21"
}
set product_and [driver_inst [net_on $read_or A1]]
if {[llength [loads_of [net_on $read_or A1]]] != 1 || ![string match AND* [master_of $product_and]]} {
  error "metal: read data bit 5 product is shared or not an AND"
}

# The new factor joins the AND's input with the most setup slack, so that
# the deepest leg of the multiplexer gains no delay
set best ""
foreach iterm [$product_and getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [loads_of $net]] != 1 || [[[driver_inst $net] getMaster] findMTerm CLK] ne "NULL"} {
    continue
  }
  set slack [get_property [get_pins [$product_and getName]/[[$iterm getMTerm] getName]] slack_max]
  if {$best eq "" || $slack > $best_slack} {
    set best       $iterm
    set best_slack $slack
  }
}
if {$best eq ""} {
  error "metal: no unshared input on [$product_and getName]"
}
set factor_pin [[$best getMTerm] getName]
set product    [$best getNet]
puts [format "metal: read data bit 5 factor joins %s/%s (%s), %.1f ps setup slack" [$product_and getName] \
  $factor_pin [$product getName] $best_slack]

set mon_alarm   [register u_interval.mon_alarm]
set alarm_next  [net_on $mon_alarm D]
set read_data_1 [register "u_regs.reg_rdata\[1\]"]
set data_1_next [net_on $read_data_1 D]
set id_read     [named_net eco1_id_read]
set wdata_5     [named_net "xfer_wdata\\\[5\\\]"]

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# The mask register and its next state sit by the CTRL bits, the read-back
# term by the read multiplexer's AO21, and the ID bit by read data bit 1
set ctrl_points {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend ctrl_points [inst_center [register "u_regs.ctrl\[$bit\]"]]
}
set sx 0
set sy 0
foreach point $ctrl_points {
  incr sx [lindex $point 0]
  incr sy [lindex $point 1]
}
set ctrl_centre [list [expr {$sx / 5}] [expr {$sy / 5}]]

set id_cluster   [nearest_cluster [inst_center $read_data_1] {nor inv0} {}]
set mask_cluster [nearest_cluster $ctrl_centre {reg0 inv0 inv1 sel0 sel1 nand nor} [list $id_cluster]]
set read_cluster [nearest_cluster [inst_center $product_and] {sel0} [list $id_cluster $mask_cluster]]

set mask_register [spare $mask_cluster reg0]

# -----------------------------------------------------------------------------
# CTRL[5] ALARM_MASK
# -----------------------------------------------------------------------------

# The register holds the mask itself, so its QN carries the complement. Its
# next state is the live reset AND the select of the write data bit and the
# feedback, as for the other CTRL bits.
set mask_n      [new_net eco3_alarm_mask_n]
set mask        [new_net eco3_alarm_mask]
set mask_select [new_net eco3_alarm_mask_select]
set next_n      [new_net eco3_alarm_mask_next_n]
set next        [new_net eco3_alarm_mask_next]

use_pin $mask_register                QN $mask_n      "CTRL.ALARM_MASK register"
use_pin [spare $mask_cluster inv0]    A  $mask_n      "mask feedback"
use_pin [spare $mask_cluster inv0]    Y  $mask        "mask feedback"
use_pin [spare $mask_cluster sel0]    A1 $keep        "mask keep or write"
use_pin [spare $mask_cluster sel0]    A2 $mask        "mask keep or write"
use_pin [spare $mask_cluster sel0]    B1 $write       "mask keep or write"
use_pin [spare $mask_cluster sel0]    B2 $wdata_5     "mask keep or write"
use_pin [spare $mask_cluster sel0]    Y  $mask_select "mask keep or write"
use_pin [spare $mask_cluster nand]    A  $mask_select "mask next state, complement"
use_pin [spare $mask_cluster nand]    B  $live        "mask next state, complement"
use_pin [spare $mask_cluster nand]    Y  $next_n      "mask next state, complement"
use_pin [spare $mask_cluster inv1]    A  $next_n      "mask next state"
use_pin [spare $mask_cluster inv1]    Y  $next        "mask next state"
use_pin $mask_register                D  $next        "CTRL.ALARM_MASK register"

# mon_alarm takes the OR of the next ALARM bits AND the complement of the
# mask's write select, which leaves the reset out so that the mask holds
# until the interval unit has cleared the ALARM bits. The NOR2 with B on
# the low tie is that complement. The spare AO22 has every input on the
# high tie, so B1 moves to the low tie to turn its second product off.
set select_n     [new_net eco3_alarm_mask_select_n]
set alarm_masked [new_net eco3_mon_alarm_next]
set low          [named_net ${mask_cluster}_zero]
use_pin [spare $mask_cluster nor]     A  $mask_select  "mon_alarm mask"
use_pin [spare $mask_cluster nor]     B  $low          "mon_alarm mask"
use_pin [spare $mask_cluster nor]     Y  $select_n     "mon_alarm mask"
use_pin [spare $mask_cluster sel1]    A1 $alarm_next   "mon_alarm mask"
use_pin [spare $mask_cluster sel1]    A2 $select_n     "mon_alarm mask"
use_pin [spare $mask_cluster sel1]    B1 $low          "mon_alarm mask"
use_pin [spare $mask_cluster sel1]    Y  $alarm_masked "mon_alarm mask"
move_base_pin $mon_alarm              D  $alarm_masked "mon_alarm mask"

# Read-back: a product of read data bit 5 gains the factor
# (CTRL select_n OR mask_n), as one AO22 of the product with each
set read_product [new_net eco3_read_data_5_product]
set read_spare   [spare $read_cluster sel0]
use_pin $read_spare A1 $product        "CTRL[5] read-back"
use_pin $read_spare A2 $ctrl_select_n  "CTRL[5] read-back"
use_pin $read_spare B1 $product        "CTRL[5] read-back"
use_pin $read_spare B2 $mask_n         "CTRL[5] read-back"
use_pin $read_spare Y  $read_product   "CTRL[5] read-back"
move_base_pin $product_and $factor_pin $read_product "CTRL[5] read-back"

# -----------------------------------------------------------------------------
# ID 0x4D494D13
# -----------------------------------------------------------------------------

# Bit 0 is already set by the 1.1 OR gate. Bit 1 becomes the OR of its old
# next state and the ID read, as a NOR2 and an inverter.
set id_n    [new_net eco3_read_data_1_n]
set id_next [new_net eco3_read_data_1]
use_pin [spare $id_cluster nor]  A $data_1_next "ID bit 1"
use_pin [spare $id_cluster nor]  B $id_read     "ID bit 1"
use_pin [spare $id_cluster nor]  Y $id_n        "ID bit 1"
use_pin [spare $id_cluster inv0] A $id_n        "ID bit 1"
use_pin [spare $id_cluster inv0] Y $id_next     "ID bit 1"
move_base_pin $read_data_1 D $id_next "ID bit 1"

# -----------------------------------------------------------------------------
# Clock and scan of the mask register
# -----------------------------------------------------------------------------

# The register block is ungated, so the mask takes the nearest ungated
# leaf of core_clk with room under the fullest leaf's sink count
set leaves {}
set best ""
foreach item [clock_nets core_clk] {
  lassign $item net level gated
  if {$gated || ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set sinks [llength [loads_of $net]]
  if {$sinks >= $leaf_sink_limit} {
    continue
  }
  set dist [distance [inst_center [driver_inst $net]] [inst_center $mask_register]]
  if {$best eq "" || $dist < $best_dist} {
    set best      $net
    set best_dist $dist
    set best_sinks $sinks
  }
}
if {$best eq ""} {
  error "metal: no clock leaf with room for the mask register"
}
set leaf $best
puts [format "metal: mask register on %s, %d sinks, driver %.2f um away" [$leaf getName] $best_sinks \
  [microns $best_dist]]
use_pin $mask_register CLK $leaf "CTRL.ALARM_MASK register"

# Scan enable from the nearest net of the scan_en buffer tree that has SE
# loads. Only buffers are followed, so the net keeps the port's polarity.
set best  ""
set queue [list [named_net scan_en]]
while {[llength $queue]} {
  set next_queue {}
  foreach net $queue {
    set has_se 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        set has_se 1
      }
      if {[string match BUF* [master_of $inst]]} {
        lappend next_queue [net_on $inst Y]
      }
    }
    if {!$has_se || [driver_of $net] eq ""} {
      continue
    }
    set dist [distance [inst_center [driver_inst $net]] [inst_center $mask_register]]
    if {$best eq "" || $dist < $best_dist} {
      set best      $net
      set best_dist $dist
    }
  }
  set queue $next_queue
}
if {$best eq ""} {
  error "metal: no scan_en net"
}
puts [format "metal: mask register SE on %s, driver %.2f um away" [$best getName] [microns $best_dist]]
use_pin $mask_register SE $best "CTRL.ALARM_MASK register"

# The register joins the chain between two registers of its own leaf, at
# the link with the shortest detour. The link's driver may be a delay cell
# after the first register's QN.
proc link_source {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      return $inst
    }
    if {![string match HB* [master_of $inst]] && ![string match BUF* [master_of $inst]]} {
      return ""
    }
    set net [net_on $inst A]
  }
}

set best ""
foreach iterm [loads_of $leaf] {
  set next_reg [$iterm getInst]
  set si [$next_reg findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL" || [string match spare_* [$next_reg getName]]} {
    continue
  }
  set source [link_source [$si getNet]]
  if {$source eq "" || [pin_net $source CLK] ne $leaf} {
    continue
  }
  set here [inst_center $mask_register]
  set detour [expr {[distance [inst_center $source] $here] + [distance $here [inst_center $next_reg]] \
    - [distance [inst_center $source] [inst_center $next_reg]]}]
  if {$best eq "" || $detour < $best_detour} {
    set best        $next_reg
    set best_source $source
    set best_detour $detour
  }
}
if {$best eq ""} {
  error "metal: no scan link on [$leaf getName]"
}
set chain_source $best_source
set chain_next   $best
puts [format "metal: mask register stitched between %s and %s, detour %.2f um" [$chain_source getName] \
  [$chain_next getName] [microns $best_detour]]
use_pin $mask_register SI [net_on $chain_next SI] "CTRL.ALARM_MASK scan"
move_base_pin $chain_next SI $mask_n "CTRL.ALARM_MASK scan"

# Chain list with the register after its source
set in  [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $in] \n] \n]
close $in
set source_name [string map {\\ ""} [$chain_source getName]]
set index [lsearch -exact $lines $source_name]
if {$index < 0} {
  error "metal: $source_name is not in the chain list"
}
set header [expr {$index - 1}]
while {![string match "chain *" [lindex $lines $header]]} {
  incr header -1
}
set fields [lindex $lines $header]
lset fields 3 [expr {[lindex $fields 3] + 1}]
lset lines $header [join $fields " "]
set lines [linsert $lines [expr {$index + 1}] [$mask_register getName]]
file mkdir $block_dir/scan
set out [open $block_dir/scan/chains.txt w]
puts $out [join $lines \n]
close $out
puts "metal: chain [lindex $fields 1] is now [lindex $fields 3] long"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set out [open $report_dir/metal_map.txt w]
puts $out "# Spare and base pins moved by revision 1.3: cell, master, pin, net, function"
foreach entry $mapping {
  puts $out [format "%-28s %-22s %-4s %-34s %s" {*}$entry]
}
close $out

# The spare register and the RTL register it holds, for the proof's copy
# of the netlist
set out [open $report_dir/metal_registers.txt w]
puts $out "# Spare registers used by revision 1.3 and the RTL registers they hold"
puts $out "[$mask_register getName] u_regs.ctrl\[5\]"
close $out

set out [open $report_dir/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "metal: [llength $mapping] pins moved, [dict size $touched] nets touched"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $report_dir/metal_drc.rpt -or_seed $route_seed -verbose 1

# A cell added, removed, moved, turned or given another master stops the
# stage: the base layers must be those of 1.2
set end_base [base_cells]
set changed 0
dict for {name value} $start_base {
  if {![dict exists $end_base $name]} {
    puts "metal: $name removed"
    incr changed
  } elseif {[dict get $end_base $name] ne $value} {
    puts "metal: $name changed from $value to [dict get $end_base $name]"
    incr changed
  }
}
dict for {name value} $end_base {
  if {![dict exists $start_base $name]} {
    puts "metal: $name added"
    incr changed
  }
}
if {$changed > 0} {
  error "metal: $changed cells differ from the 1.2 base"
}
puts "metal: [dict size $end_base] cells as in 1.2"

save_stage 16_metal

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

route_report eco

extract_routed
timing_summary $report_dir/metal_timing.rpt
set new_nets [get_nets eco3_*]
report_checks -path_delay max -scene slow -through $new_nets -group_path_count 8 -digits 1 \
  > $report_dir/metal_paths.rpt
report_checks -path_delay min -scene fast -through $new_nets -group_path_count 8 -digits 1 \
  >> $report_dir/metal_paths.rpt
report_checks -path_delay min -scene fast -to [get_pins [$mask_register getName]/SI] -digits 1 \
  >> $report_dir/metal_paths.rpt
