# ============================================================================
# layout_image.tcl
# Small picture of a stage database
# ============================================================================

# Run with QT_QPA_PLATFORM=offscreen, IMAGE_STAGE and IMAGE_FILE set
source flow/load.tcl
source flow/settings.tcl

read_db $::build_dir/$::env(IMAGE_STAGE).odb

# Supplies hidden, so that cells and signal wires show
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
