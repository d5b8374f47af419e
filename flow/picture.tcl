# =============================================================================
# picture.tcl
# Layout picture of a stage DEF
# =============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: the power grid would cover them
save_image -width $::env(PICTURE_WIDTH) -display_option {Layers/* false} $::env(PICTURE_PNG)
