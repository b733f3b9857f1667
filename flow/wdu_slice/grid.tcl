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

# ---------------------------------------------------------------------------
# Landings on the memory pins
# ---------------------------------------------------------------------------

# The via generator fills each crossing of a 216 nm M5 strap and a memory's
# 96 nm M4 supply pin with two cut rows, so that its M4 landing is 96 nm
# tall. The deck bars an M4 shape whose height is an even multiple of the
# 24 nm minimum width (M4.W.3). Inside the memory's pin the landing merges
# with the pin, but the landing is the design's own shape and must be legal
# without the memory's layout, as it is at the top, where the memories
# inside the slice are not drawn. Each such via is therefore redrawn with
# one cut row and 24 nm of M4 above and below it: a 72 nm landing, centred
# in the pin, and a V4 enclosure of 24 nm on two opposite sides, against the
# rule's 11 nm. add_pdn_connect cannot draw it at generation, because with
# -max_rows 1 it keeps one cut row but widens the M4 enclosure to 36 nm,
# still 96 nm tall and without a message, and a 72 nm via given to
# -fixed_vias must be a technology via, which the DEF names without defining
# it, so that a reader with the kit's LEFs reports "undefined via
# referenced" or drops the landing. The memories and their pins are found
# by query, and a landing that would leave its pin stops the stage.

set landing_height 72
set m4_bars {48 96 144 192 240 288 336 384 432 480}

proc nm {length} {
  expr {round([microns $length] * 1000)}
}

# M4 supply pin rectangles of every memory, in the block's coordinates
set memory_pins {}
set memory_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr memory_count
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
        set rect [$box getBox]
        $transform apply $rect
        lappend memory_pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
if {$memory_count == 0 || [llength $memory_pins] == 0} {
  fail "no memory with M4 supply pins found"
}

# Returns the M4 box of a via.
proc m4_box {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} { return $box }
  }
  fail "[$via getName] has no M4 shape"
}

# Generated vias from M4 whose M4 landing height the deck bars; each maps to
# its fixed form and that form's M4 box.
set redrawn {}
foreach via [$block getVias] {
  if {![$via hasParams] || [[$via getBottomLayer] getName] ne "M4"} continue
  set box [m4_box $via]
  if {[nm [expr {[$box yMax] - [$box yMin]}]] ni $m4_bars} continue

  set params [$via getViaParams]
  set cut_height [nm [$params getYCutSize]]
  set enclosure  [expr {($landing_height - $cut_height) / 2}]
  if {$enclosure < 11 || 2 * $enclosure + $cut_height != $landing_height} {
    fail "[$via getName]: a ${cut_height} nm cut gives no ${landing_height} nm landing"
  }
  $params setNumCutRows 1
  $params setYBottomEnclosure [expr {$enclosure * $dbu / 1000}]
  set name [format "via4_5_%d_%d_1_%d" [nm [$params getXCutSize]] $landing_height [$params getNumCutCols]]
  set fixed [odb::dbVia_create $block $name]
  $fixed setViaGenerateRule [$via getViaGenerateRule]
  $fixed setViaParams $params
  dict set redrawn [$via getName] [list $fixed [m4_box $fixed]]
}

# Every use of a redrawn via moves to its fixed form, which must lie inside
# a memory pin.
set landings 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set moves {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      set name [[$sbox getBlockVia] getName]
      if {![dict exists $redrawn $name]} continue
      lappend moves [list $sbox {*}[dict get $redrawn $name]]
    }
    foreach move $moves {
      lassign $move sbox fixed box
      lassign [$sbox getViaXY] x y
      set type [$sbox getWireShapeType]
      set left   [expr {$x + [$box xMin]}]
      set bottom [expr {$y + [$box yMin]}]
      set right  [expr {$x + [$box xMax]}]
      set top    [expr {$y + [$box yMax]}]
      set inside 0
      foreach pin $memory_pins {
        lassign $pin pl pb pr pt
        if {$left >= $pl && $right <= $pr && $bottom >= $pb && $top <= $pt} { set inside 1; break }
      }
      if {!$inside} {
        fail [format "%s landing at (%.3f, %.3f) lies outside every memory pin" \
          [$fixed getName] [microns $x] [microns $y]]
      }
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $fixed $x $y $type
      incr landings
    }
  }
}
puts [format "memory landings: %d vias of %d kinds redrawn %d nm tall on %d memories" \
  $landings [dict size $redrawn] $landing_height $memory_count]

check_supplies

save_stage grid
