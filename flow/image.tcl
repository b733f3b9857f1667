# ===========================================================================
# image.tcl
# Picture of a placed layout from its DEF
# ===========================================================================

source flow/image_read.tcl

set platform $env(FLOW_HOME)/platforms/asap7
read_image_layout [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_32x46.lef]

# Supply nets and physical cells would hide the placement, so the picture
# shows the macros, the cells and the pins.
save_image -resolution $env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $env(IMAGE_FILE)
