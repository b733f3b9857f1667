# ===========================================================================
# grid.tcl
# Slice power grid, M1 rails to M6 supply pins
# ===========================================================================

source flow/common.tcl

load_stage pins

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The rails are doubled on M2, as in the platform's grid, so that the via
# stacks to M5 land on a rail on both cut layers. The M5 offset puts a strap
# pair just outside the halo beside the east edges of the raw columns, since
# the clock buffers in the channels there drew their current along the rails
# from straps 3.5 um away.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_M5_PITCH) -offset $env(GRID_M5_OFFSET)
add_pdn_stripe  -grid core -layer M6 -width $env(GRID_M6_WIDTH) -spacing $env(GRID_M6_SPACING) \
  -pitch $env(GRID_M6_PITCH) -offset $env(GRID_M6_OFFSET)

# Cells beside a macro draw their current along the rails from the next
# strap outside its halo, up to a pitch away. So a macro side gets a strap
# pair just outside the halo where no core pair stands within
# GRID_EDGE_REACH. Sides with pins get none, since their routes need the M2
# to M4 tracks that the via stacks take.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set halo       $env(MACRO_HALO)
set pitch      $env(GRID_M5_PITCH)
set pair       [expr {2 * $env(GRID_M5_WIDTH) + $env(GRID_M5_SPACING)}]
set first_pair [expr {$core_left + $env(GRID_M5_OFFSET) - $env(GRID_M5_WIDTH) / 2}]

set edge_offsets {}
foreach inst [concat {*}[lmap cell $env(GRID_EDGE_CELLS) { block_insts $cell }]] {
  set box [$inst getBBox]
  set pin_sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $dbu} { lappend pin_sides west }
    if {[$box xMax] - [$pin xMax] < $dbu} { lappend pin_sides east }
  }

  foreach side {west east} {
    if {$side eq "west"} {
      set edge  [expr {[microns [$box xMin]] - $halo}]
      set start [expr {$edge - $env(GRID_EDGE_GAP) - $pair}]
      set steps [expr {floor(($edge - $pair - $first_pair) / $pitch)}]
      set gap   [expr {$edge - $first_pair - $steps * $pitch - $pair}]
    } else {
      set edge  [expr {[microns [$box xMax]] + $halo}]
      set start [expr {$edge + $env(GRID_EDGE_GAP)}]
      set steps [expr {ceil(($edge - $first_pair) / $pitch)}]
      set gap   [expr {$first_pair + $steps * $pitch - $edge}]
    }
    if {$side in $pin_sides || $gap <= $env(GRID_EDGE_REACH)} { continue }
    if {$start < $core_left || $start + $pair > $core_right} { continue }

    lappend edge_offsets [format %.3f [expr {$start - $core_left + $env(GRID_M5_WIDTH) / 2}]]
    puts [format "edge straps %-40s %-4s at %8.3f, next core pair %.3f um off" \
      [$inst getName] $side $start $gap]
  }
}

foreach offset [lsort -real -unique $edge_offsets] {
  add_pdn_stripe -grid core -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
    -pitch $pitch -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The macros' supply stripes run east-west on M4, and M5 straps cross them.
define_pdn_grid -name raw_macros -macro -cells {fakeram_256x128} -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO)]
add_pdn_stripe  -grid raw_macros -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_RAW_M5_PITCH) -offset $env(GRID_RAW_M5_OFFSET)
add_pdn_connect -grid raw_macros -layers {M4 M5}
add_pdn_connect -grid raw_macros -layers {M5 M6}

# A mesh macro draws about 4 mW on 6 by 11 um, all of it through the cuts
# where its M5 straps cross its M4 stripes and the M6 straps, so its straps
# are twice as dense as the raw macros' and wide enough for more cuts. The
# raw macros spread their current over 84 um and keep the sparser straps.
define_pdn_grid -name mesh_macros -macro -cells {fakeram_32x46} -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO)]
add_pdn_stripe  -grid mesh_macros -layer M5 -width $env(GRID_MESH_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_MESH_M5_PITCH) -offset $env(GRID_MESH_M5_OFFSET)
add_pdn_connect -grid mesh_macros -layers {M4 M5}
add_pdn_connect -grid mesh_macros -layers {M5 M6}

pdngen

check_supplies

save_stage grid
