# ===========================================================================
# image.tcl
# Picture of the placed top from its DEF
# ===========================================================================

source flow/image_read.tcl

read_image_layout [list $env(IMAGE_SLICE_LEF)]

# The supply straps and the taps would cover the top's few cells, so the
# picture shows the slices, the cells, the regions and the pins.
save_image -resolution $env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $env(IMAGE_FILE)
