# ===========================================================================
# libraries.tcl
# The kit's cell libraries of one corner
# ===========================================================================

# Every Vt flavour of the standard cells at one PVT corner (SS, TT or FF),
# in the order in which the stages and checks read them.
proc cell_libraries {libs pvt} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $libs/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz \
      $libs/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
      $libs/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz \
      $libs/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
      $libs/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  return $files
}
