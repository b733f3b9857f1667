# ===========================================================================
# landing_image.tcl
# Close-up picture of the slice grid's landings on a mesh macro's supply
# pins, from the routed DEF
# ===========================================================================

source flow/image_read.tcl

set platform $env(FLOW_HOME)/platforms/asap7
read_image_layout [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_32x46.lef]

# Only M4, V4 and M5 are drawn, in the window given by IMAGE_AREA (x0 y0 x1
# y1 in um), so that the M4 landing of each via shows against the macro's
# M4 pin under it and the M5 strap over it.
set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Blockages false} \
  -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false}]
foreach layer {M1 V1 M2 V2 M3 V3 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $env(IMAGE_AREA) -resolution $env(IMAGE_RESOLUTION) {*}$options $env(IMAGE_FILE)
