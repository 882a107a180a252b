# ============================================================================
# picture.tcl : picture of a placed level from its DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells are drawn only when they span a few pixels, so the picture is taken
# large and scaled down afterwards.
save_image -width 2400 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_PNG)
