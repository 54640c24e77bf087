# ============================================================================
# image.tcl : picture of the placed or routed cbr level
# ============================================================================

source flow/settings.tcl

set stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}

foreach lef $lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Standard cells are drawn only above a few pixels each, so the picture is
# taken at four times the width and reduced afterwards.
save_image -width 4800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $build_dir/cbr_${stage}_full.png
