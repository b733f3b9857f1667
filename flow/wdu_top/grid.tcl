# ===========================================================================
# grid.tcl
# Top power grid, M1 rails to M9 straps and slice pins
# ===========================================================================

source flow/common.tcl

read_db $build/pins/$design.odb
read_timing
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap positions
# ---------------------------------------------------------------------------

# The drop check draws each slice's current at the middle of every M6 supply
# pin, so an M9 pair stands at each slice column's middle: the pair pitch
# divides the column pitch, and the VDD and VSS straps stand either side of
# the middle, each one stack away from it. GRID_M9_SHIFT moves the pairs so
# that no strap crosses a slice's side or the core's edge at the notch, where
# pdngen would cut it into pieces; the check after pdngen fails otherwise.
set slices      [lsort -dictionary [lmap inst [block_insts wdu_slice] { $inst getName }]]
set first_slice [$block findInst [lindex $slices 0]]
set next_slice  [$block findInst [lindex $slices 1]]
set column_pitch [microns [expr {[[$next_slice getBBox] xMin] - [[$first_slice getBBox] xMin]}]]
set slice_middle [microns [expr {([[$first_slice getBBox] xMin] + [[$first_slice getBBox] xMax]) / 2}]]

set m9_pairs  [expr {round($column_pitch / $env(GRID_M9_PITCH))}]
set m9_pitch  [expr {round($column_pitch / $m9_pairs * $dbu) / double($dbu)}]
if {abs($m9_pitch * $m9_pairs - $column_pitch) > 1.0 / $dbu} {
  fail "column pitch $column_pitch um is not $m9_pairs M9 pitches of $m9_pitch um"
}
# A stripe's offset places its centre.
set m9_vdd    [expr {$slice_middle - ($env(GRID_M9_SPACING) + $env(GRID_M9_WIDTH)) / 2 + $env(GRID_M9_SHIFT)}]
set m9_offset [expr {fmod($m9_vdd - [microns [$core xMin]], $m9_pitch)}]
puts [format "M9 pairs at %.3f um, %d to a column, VDD centred at %.3f um" $m9_pitch $m9_pairs $m9_vdd]

# The slice pins come in VDD and VSS pairs, one pair a pin pitch. Over a
# slice M8 is the only layer that carries current east-west, from the pad
# columns to the slice's middle line, so its straps are as dense as the
# deck allows: VDD and VSS in turn every half pin pitch, a long strap 1 um
# or more from the next, over the pin bands as well as between them. No
# stack lands on M8 in the pin bands; the pins reach M8 through M7 straps.
# The macro grid of a slice owns M7 and M8 over it, so these straps belong
# to the slice grids, one for each orientation, since the lower row is
# mirrored. Their offsets count from the slice's lower edge, and the top's
# own M8 straps continue those of the last slice row found.
set pin_pitch $env(SLICE_PIN_PITCH)
set m8_offsets [dict create]
foreach name $slices {
  set inst   [$block findInst $name]
  set orient [$inst getOrient]
  set height [[$inst getMaster] getHeight]
  set band_low  Inf
  set band_high -Inf
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$orient eq "MX"} {
          set low [expr {$height - [$box yMax]}]
        } else {
          set low [$box yMin]
        }
        set low  [expr {fmod([microns $low], $pin_pitch)}]
        set high [expr {$low + [microns [expr {[$box yMax] - [$box yMin]}]]}]
        set band_low  [expr {min($band_low, $low)}]
        set band_high [expr {max($band_high, $high)}]
      }
    }
  }
  if {$band_high - $band_low > $pin_pitch / 2} { fail "supply pins of $name spread over [expr {$band_high - $band_low}] um" }
  set middle [expr {fmod(($band_high + $band_low + $pin_pitch) / 2, $pin_pitch)}]
  if {[dict exists $m8_offsets $orient] && abs([dict get $m8_offsets $orient] - $middle) > 1e-6} {
    fail "slices in $orient have their supply pins at different heights"
  }
  dict set m8_offsets $orient $middle
  set m8_core [expr {fmod([microns [lindex [$inst getLocation] 1]] + $middle - [microns [$core yMin]], $pin_pitch)}]
}
dict for {orient middle} $m8_offsets {
  puts [format "slices in %s: M8 straps centred %.3f um above the grid edge" $orient $middle]
}

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# The rails reach M8 through M5 straps in the top's own rows, since M8 runs
# parallel to them. The stacks are held to five rows of cuts, so that their
# M6 and M7 landings stay within the 640 nm maximum width, and the wide-cut
# V6 rule is left out, since its cuts stand closer than V6 spacing allows.
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe  -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_M5_PITCH) -offset $env(GRID_M5_OFFSET)
add_pdn_stripe  -grid top -layer M8 -width $env(GRID_M8_WIDTH) -spacing [expr {$pin_pitch / 2 - $env(GRID_M8_WIDTH)}] \
  -pitch $pin_pitch -offset $m8_core -starts_with POWER
add_pdn_stripe  -grid top -layer M9 -width $env(GRID_M9_WIDTH) -spacing $env(GRID_M9_SPACING) \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $env(GRID_UPPER_CUT_PITCH) \
  -max_rows $env(GRID_STACK_CUTS) -dont_use_vias $env(GRID_DONT_USE_VIAS)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $env(GRID_UPPER_CUT_PITCH)

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------

# The slices' M6 supply pins run east-west, as M8 does. M7 straps, 0.6 um
# wide for the M7 maximum width, join every pin of their net and every M8
# strap of their net over the slice; the M8 straps join the M9 straps at
# every crossing. They end at the last M9 strap of their net over the slice,
# and would reach out to one that straddled its side, too close to the top's
# own M8 straps beyond the halo. So the M9 pairs stand GRID_M9_SPACING apart,
# enough that the outermost pairs fall clear of the slice's sides.
dict for {orient middle} $m8_offsets {
  set grid slices_[string tolower $orient]
  define_pdn_grid -name $grid -macro -cells {wdu_slice} -orient $orient -voltage_domains CORE \
    -halo [list $env(SLICE_HALO) $env(SLICE_HALO) $env(SLICE_HALO) $env(SLICE_HALO)]
  add_pdn_stripe  -grid $grid -layer M8 -width $env(GRID_M8_WIDTH) \
    -spacing [expr {$pin_pitch / 2 - $env(GRID_M8_WIDTH)}] -pitch $pin_pitch -offset $middle \
    -starts_with POWER
  # The M7 straps come in VDD and VSS pairs every two M9 pitches, one pair
  # either side of the slice's middle line, where the drop check draws the
  # slice's current from each M6 pin. The others feed the pins along their
  # length, and the pitch leaves most M7 tracks over the slice to the top's
  # north-south wires.
  set m7_pair [expr {$env(GRID_M7_WIDTH) + $env(GRID_M7_SPACING)}]
  add_pdn_stripe  -grid $grid -layer M7 -width $env(GRID_M7_WIDTH) -spacing $env(GRID_M7_SPACING) \
    -pitch [expr {2 * $m9_pitch}] \
    -offset [expr {fmod([microns [[$first_slice getMaster] getWidth]] / 2 - $m7_pair / 2, 2 * $m9_pitch)}] \
    -starts_with POWER
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $env(GRID_UPPER_CUT_PITCH) \
    -dont_use_vias $env(GRID_DONT_USE_VIAS)
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $env(GRID_UPPER_CUT_PITCH) \
    -dont_use_vias $env(GRID_DONT_USE_VIAS)
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $env(GRID_UPPER_CUT_PITCH)
}

pdngen

# Every M9 strap is whole, since a strap that met a slice's side or the
# core's edge would have been cut into pieces narrower than M9 spacing allows.
set m9 [[ord::get_db_tech] findLayer M9]
set m9_width [expr {round($env(GRID_M9_WIDTH) * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
      if {min([$sbox getDX], [$sbox getDY]) < $m9_width} {
        fail "$net_name has an M9 piece [microns [$sbox getDX]] um wide at ([microns [$sbox xMin]], [microns [$sbox yMin]])"
      }
    }
  }
}

check_supplies

save_stage grid
