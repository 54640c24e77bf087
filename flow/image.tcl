# ============================================================================
# image.tcl : picture of the placed cbr level
# ============================================================================

source flow/settings.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $build_dir/place.def

# Standard cells are drawn only above a few pixels each, so the picture is
# taken at four times the width and reduced afterwards.
save_image -width 4800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $build_dir/cbr_placed_full.png
