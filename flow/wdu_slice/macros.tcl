# ===========================================================================
# macros.tcl
# Slice macro columns, mesh macros, keep-outs and taps
# ===========================================================================

source flow/common.tcl

load_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set raw_macros  [lsort -dictionary [lmap inst [block_insts fakeram_256x128] { $inst getName }]]
set mesh_macros [lsort -dictionary [lmap inst [block_insts fakeram_32x46] { $inst getName }]]
if {[llength $raw_macros] != 8 || [llength $mesh_macros] != 3} {
  fail "found [llength $raw_macros] raw and [llength $mesh_macros] mesh macros, not 8 and 3"
}

set raw_master  [[lindex [block_insts fakeram_256x128] 0] getMaster]
set raw_width   [expr {double([$raw_master getWidth]) / $dbu}]
set raw_height  [expr {double([$raw_master getHeight]) / $dbu}]
set mesh_master [[lindex [block_insts fakeram_32x46] 0] getMaster]
set mesh_width  [expr {double([$mesh_master getWidth]) / $dbu}]
set mesh_height [expr {double([$mesh_master getHeight]) / $dbu}]

# ---------------------------------------------------------------------------
# Raw macro columns
# ---------------------------------------------------------------------------

# The macro pins lie on the west edge in R0, read data at the bottom and
# address at the top. The west columns are mirrored (MY) to face east, and
# each lower macro is flipped about x, so both macros of a column have their
# read data near mid-height and their address at the column ends.
set channel $env(PIN_CHANNEL)
set columns [list \
  [list $core_left                                        MY R180] \
  [list [expr {$core_left + $raw_width + $channel}]       MY R180] \
  [list [expr {$core_right - 2 * $raw_width - $channel}]  R0 MX]   \
  [list [expr {$core_right - $raw_width}]                 R0 MX]]

# The pins sit on M4 tracks (pitch 0.048, offset 0.012) only where an upright
# macro starts on a multiple of the pitch and a flipped one half a pitch off.
proc on_grid {value pitch {offset 0.0}} {
  expr {floor(($value - $offset) / $pitch + 1e-6) * $pitch + $offset}
}
set upper_y [on_grid [expr {$core_top - $raw_height}] 0.048]
# The two macros of a column keep a gap, since their M4 pin and obstruction
# shapes break the M4 spacing rule when they abut.
set lower_y [on_grid [expr {$upper_y - $raw_height - $env(RAW_COLUMN_GAP)}] 0.048 0.024]

foreach column $columns {upper lower} $raw_macros {
  lassign $column x upper_orient lower_orient
  set x [on_grid $x 0.054]
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation $upper_orient -exact
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation $lower_orient -exact
}

# ---------------------------------------------------------------------------
# Mesh macros
# ---------------------------------------------------------------------------

# The three mesh macros stand in a row across the middle of the south band,
# pins facing west toward the logic beside each one.
set gap    $env(MESH_MACRO_GAP)
set band   [expr {$lower_y - $core_bottom}]
set mesh_y [expr {$core_bottom + ($band - $mesh_height) / 2}]
set mesh_x [expr {($core_left + $core_right) / 2 - (3 * $mesh_width + 2 * $gap) / 2}]

foreach name $mesh_macros {
  place_macro -macro_name $name -location [list [on_grid $mesh_x 0.054] [on_grid $mesh_y 0.048]] \
    -orientation R0 -exact
  set mesh_x [expr {$mesh_x + $mesh_width + $gap}]
}

# ---------------------------------------------------------------------------
# Legality
# ---------------------------------------------------------------------------

set boxes {}
foreach inst [concat [block_insts fakeram_256x128] [block_insts fakeram_32x46]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "macro %-40s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------

# Rows stop a row further from a macro's top and bottom than its grid halo.
# The grid cuts the core straps at the halo, so the first row outside it had
# its rail on the halo's edge with no strap via over the macro's width, and
# a clock buffer there dropped 0.503% on VSS.
tapcell -distance $env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $env(MACRO_HALO) \
  -halo_width_y   $env(MACRO_ROW_HALO)

save_stage macros
