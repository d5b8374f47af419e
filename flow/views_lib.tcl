# =============================================================================
# views_lib.tcl
# Liberty timing view of mim_top at one corner
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

set corner $::env(VIEW_CORNER)
set view   ${top}_[string tolower $corner]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The SRAMs have typical views only and serve every corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
  read_liberty $lib
}
read_db $layout_dir/11_finish.odb

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# FLOW_SDC is the run-time copy without set_driving_cell, because the model
# would count the input driver into every arc from the clock port
read_stage_constraints 1
read_spef $final_dir/$top.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set model $block_dir/views/$view.lib
write_timing_model -library_name $view $model

# The model's area is the sum of its cells. The chip places the macro by its
# outline, so the view carries the die area instead.
set die  [[ord::get_db_block] getDieArea]
set area [expr {[microns [$die dx]] * [microns [$die dy]]}]

set in   [open $model]
set text [read $in]
close $in
set pattern [string map [list @TOP@ $top] {(cell \("@TOP@"\) .\s*area : )[0-9.]+}]
if {![regsub $pattern $text "\\1[format %.3f $area]" text]} {
  error "no area of $top in $model"
}
set out [open $final_dir/$view.lib w]
puts -nonewline $out $text
close $out
