# =============================================================================
# views_sdc.tcl
# Constraints of one mode as the layout was timed
# =============================================================================

source [file join [file dirname [info script]] backend.tcl]

# Both corners, as the final timing has them, since the reference pin of
# each port budget is chosen over the corners loaded
open_corners 11_finish
read_stage_constraints 1
write_sdc $final_dir/$top.$::env(VIEW_MODE).sdc
