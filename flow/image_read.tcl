# ===========================================================================
# image_read.tcl
# Layout reading shared by the picture scripts
# ===========================================================================

# Reads the kit's technology and cell LEFs, the LEFs of the blocks that the
# layout places, and then the DEF that IMAGE_DEF names.
proc read_image_layout {block_lefs} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)
}
