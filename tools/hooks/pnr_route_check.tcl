# =============================================================================
# pnr_route_check.tcl
# laypnr check of the routed wires
# =============================================================================

detailed_route -check_only -output_drc $::report_dir/${::route_stage}_check.rpt
set ::route_violations [regexp -all {violation type:} [exec cat $::report_dir/${::route_stage}_check.rpt]]
set ::wiring_faults [check_wiring]
