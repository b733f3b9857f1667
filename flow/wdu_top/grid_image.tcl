# ===========================================================================
# grid_image.tcl
# Close-up picture of the top's supply grid over a slice, from its DEF
# ===========================================================================

source flow/image_read.tcl

read_image_layout [list $env(IMAGE_SLICE_LEF)]

# Only the supply straps and vias from M6 up are drawn, in the window given
# by IMAGE_AREA (x0 y0 x1 y1 in um), so that the M9, M8 and M7 straps and
# the slice's M6 pins under them can be told apart.
set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}]
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $env(IMAGE_AREA) -resolution $env(IMAGE_RESOLUTION) {*}$options $env(IMAGE_FILE)
