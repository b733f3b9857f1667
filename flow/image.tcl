# ===========================================================================
# image.tcl
# Picture of a placed layout from its DEF
# ===========================================================================

set platform $env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $env(IMAGE_DEF)

# Supply nets and physical cells would hide the placement, so the picture
# shows the macros, the cells and the pins.
save_image -resolution $env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $env(IMAGE_FILE)
