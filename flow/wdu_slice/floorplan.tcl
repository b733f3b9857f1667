# ===========================================================================
# floorplan.tcl
# Slice die, core, rows and tracks
# ===========================================================================

source flow/common.tcl

read_views
read_timing
read_verilog $build/synth/$design.v
link_design $design
read_constraints

# ---------------------------------------------------------------------------
# Core size
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width [expr {0.054}]
set row_height [expr {0.270}]
set margin     $env(CORE_MARGIN)

set core_area   [expr {($cell_area + $macro_area) / ($env(CORE_UTILIZATION) / 100.0)}]
set core_width  [expr {sqrt($core_area / $env(CORE_ASPECT))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $env(CORE_ASPECT) / $row_height) * $row_height}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

# ---------------------------------------------------------------------------
# Die, rows and tracks
# ---------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage floorplan
