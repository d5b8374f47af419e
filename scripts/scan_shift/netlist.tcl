# =============================================================================
# netlist.tcl
# Verilog netlist of the placed mim_top
# =============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(PLACED_DB)
write_verilog $::env(SCAN_NETLIST)
