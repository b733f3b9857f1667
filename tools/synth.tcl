# ===========================================================================
# synth.tcl
# Synthesis of one level to a gate netlist
# ===========================================================================

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_OUT)
set sdc_file  $env(SYNTH_SDC)
set rtl_files $env(SYNTH_FILES)
set platform  $env(FLOW_HOME)/platforms/asap7
set libs      $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# The level's settings (SYNTH_RESETS, SYNTH_BLACKBOXES, SYNTH_DONT_USE) stand
# in its config.mk.
array set settings {SYNTH_RESETS {} SYNTH_BLACKBOXES {} SYNTH_DONT_USE {}}
set config [open $env(SYNTH_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    set settings($name) $value
  }
}
close $config

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first library sets the units and RVT comes first, so that flops, clock
# gates and tie cells are taken from RVT.
foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_32x46.lef
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the scan flops, clock gates and latches come
# only from the layout's scan step or from the RTL. Flops are RVT alone. The
# thin cells are barred as in the platform, since they crowd the pins.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_dont_use [concat $dont_use $settings(SYNTH_DONT_USE)]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set read_options [list -top $top]
foreach box $settings(SYNTH_BLACKBOXES) { lappend read_options -blackbox $box }
read_rtl {*}$read_options {*}$rtl_files

# Registers keep their names and polarity, and none is joined with an equal
# or constant twin, so that the sign-off RTL check and the equivalence check
# pair them one to one.
if {[llength $settings(SYNTH_RESETS)]} { set_reset_inputs $settings(SYNTH_RESETS) }

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_design_area             > $out_dir/area.rpt
report_checks -path_count 20   > $out_dir/paths.rpt

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set cells [get_cells *]
set total [llength $cells]
set area  0.0
set slvt  0
set flops 0
set gates 0
set boxes 0
foreach cell $cells {
  set name [get_property $cell ref_name]
  if {$name in $settings(SYNTH_BLACKBOXES)} { incr boxes; continue }
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match DFF* $name]}           { incr flops }
  if {[string match ICG* $name]}           { incr gates }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0.0}]

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-16s %s"    design      $top]
puts $summary [format "%-16s %d"    cells       $total]
puts $summary [format "%-16s %.2f"  area_um2    $area]
puts $summary [format "%-16s %d"    flops       $flops]
puts $summary [format "%-16s %d"    clock_gates $gates]
puts $summary [format "%-16s %d"    black_boxes $boxes]
puts $summary [format "%-16s %d"    slvt_cells  $slvt]
puts $summary [format "%-16s %.1f"  slvt_pct    $slvt_share]
close $summary

# SLVT is held to a quarter of the cells. Past that, SLVT cells are barred in
# SYNTH_DONT_USE and the level is built again.
if {$slvt_share > 25.0} {
  puts stderr "synth.tcl: SLVT cells are [format %.1f $slvt_share]% of $total, over 25%"
  exit 1
}
