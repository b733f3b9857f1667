# ===========================================================================
# spare_image.tcl
# Picture of a layout with its spare groups boxed
# ===========================================================================

source flow/image_read.tcl

read_image_layout $env(IMAGE_BLOCK_LEFS)

# IMAGE_DEF is a copy whose only regions are boxes around the spare groups.
# Wires, supplies and fill are left out, so that the boxes show.
save_image {*}[expr {[info exists env(IMAGE_AREA)] ? [list -area $env(IMAGE_AREA)] : {}}] -resolution $env(IMAGE_RESOLUTION) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $env(IMAGE_FILE)
