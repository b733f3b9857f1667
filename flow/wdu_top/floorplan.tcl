# ===========================================================================
# floorplan.tcl
# Top outline, slice rows, rows and taps
# ===========================================================================

source flow/common.tcl

read_views
read_lef $env(BLOCK_VIEWS)/wdu_slice.lef
read_timing
read_verilog $build/synth/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------

set slices [lsort -dictionary [lmap inst [block_insts wdu_slice] { $inst getName }]]
if {[llength $slices] != 8} { fail "found [llength $slices] slices, not 8" }

set slice_master [[lindex [block_insts wdu_slice] 0] getMaster]
set slice_width  [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc snap_up   {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

set site_width  0.054
set row_height  0.270
set core_margin $env(CORE_MARGIN)
set halo        $env(SLICE_HALO)

# Slice origins sit on a common multiple of the site and M5 pitches, so that
# the slice pins stay on the top's tracks in both orientations.
set slice_pitch_x 0.432

set lower_y   [snap_up $env(PIXEL_MARGIN) $row_height]
set upper_y   [snap_down [expr {$lower_y + $slice_height + $env(ROW_CHANNEL)}] $row_height]
set die_height [snap_up [expr {$upper_y + $slice_height + $env(PIXEL_MARGIN)}] $row_height]
set die_width  [expr {2 * $die_height}]

set notch_x [snap_up [expr {$die_width * (1 - $env(NOTCH_WIDTH_PCT) / 100.0)}] $site_width]
set notch_y [snap_down [expr {$die_height * (1 - $env(NOTCH_HEIGHT_PCT) / 100.0)}] $row_height]

# One column pitch for the row, snapped down, so that no channel grows past
# its width by the snapping of its two sides.
set column_pitch [snap_down [expr {$slice_width + $env(COLUMN_CHANNEL)}] $slice_pitch_x]
set column_west  [snap_up $env(WEST_MARGIN) $slice_pitch_x]
set columns {}
for {set column 0} {$column < 4} {incr column} {
  lappend columns [expr {$column_west + $column * $column_pitch}]
}
set row_east [expr {[lindex $columns end] + $slice_width}]
if {$row_east + $halo > $notch_x - $core_margin} {
  fail [format "slice rows end at %.3f um, past the notch at %.3f um" $row_east $notch_x]
}
if {$upper_y + $slice_height + $halo > $die_height - $core_margin} {
  fail "the upper row leaves no north margin"
}

puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um at %.3f %.3f" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]
puts [format "floorplan: rows at %.3f and %.3f um, channel %.3f um, slices end at %.3f um" \
  $lower_y $upper_y [expr {$upper_y - $lower_y - $slice_height}] $row_east]

# ---------------------------------------------------------------------------
# Die, core, rows and tracks
# ---------------------------------------------------------------------------

# The die and the core are L-shaped polygons, counter-clockwise from the
# south-west corner, with the notch cut from the north-east.
set die_polygon [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]

set core_low_x  $core_margin
set core_low_y  $core_margin
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core_polygon [list \
  $core_low_x $core_low_y  $core_high_x $core_low_y  $core_high_x $core_notch_y \
  $core_notch_x $core_notch_y  $core_notch_x $core_high_y  $core_low_x $core_high_y]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Slice rows
# ---------------------------------------------------------------------------

# Eye 0 stands in the upper row in R0, and eye 1 in the lower row mirrored
# about x, so that both rows turn their south (input) edges to the channel.
foreach name $slices {
  regexp {(\d+)$} $name -> index
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation MX -exact
  }
}

foreach inst [block_insts wdu_slice] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "slice %-10s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# East gap
# ---------------------------------------------------------------------------

# Between slice 3 and the notch, beside the upper row, the core leaves a gap
# of a few um beyond the halo. A pair of M9 straps needs more than that, so
# the grid reaches the gap with one net only, and cells there drew the other
# net along their rails from the gap's far end (5.1% of drop at a clock
# buffer in run 022). The gap keeps no rows: its wires pass over it, and its
# cells go to rows that the grid feeds.
set gap_west  [expr {$row_east + $halo}]
set gap_south $core_notch_y
set gap_north [expr {$upper_y + $slice_height + $halo}]
set gap_width [expr {$core_notch_x - $gap_west}]
set pair_width [expr {2 * $env(GRID_M9_WIDTH) + $env(GRID_M9_SPACING)}]
if {$gap_width < $pair_width} {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    if {$low < $gap_south - 1e-6 || $high > $gap_north + $row_height - 1e-6} continue
    if {$east <= $gap_west + 1e-6} continue
    if {$west >= $gap_west - 1e-6} { fail "row [$row getName] lies wholly in the east gap" }
    set sites [expr {int(floor(($row_east - $west) / $site_width + 1e-6))}]
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
    incr cut
  }
  if {!$cut} { fail "no row found in the east gap" }
  puts [format "east gap: %.3f um wide from %.3f um, no pair of M9 straps (%.3f um) fits, %d rows end at %.3f um" \
    $gap_width $gap_west $pair_width $cut $row_east]
}

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

tapcell -distance $env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $halo \
  -halo_width_y   $halo

save_stage floorplan
