# ===========================================================================
# image.tcl
# Picture of the placed top from its DEF
# ===========================================================================

set platform $env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $env(IMAGE_SLICE_LEF)
read_def $env(IMAGE_DEF)

# The supply straps and the taps would cover the top's few cells, so the
# picture shows the slices, the cells, the regions and the pins.
save_image -resolution $env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/*  false} \
  $env(IMAGE_FILE)
