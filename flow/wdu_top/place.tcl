# ===========================================================================
# place.tcl
# Top regions, global placement, legalization and placed timing
# ===========================================================================

source flow/common.tcl

load_stage scan

# The platform's signal wire estimate is for the lower layers. Top wires run
# hundreds of microns in the channels and over the slices on the upper ones.
set_wire_rc -signal -layer $env(SIGNAL_WIRE_LAYER)

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {length} {
  global dbu
  expr {round($length * $dbu)}
}

# ---------------------------------------------------------------------------
# Outline from the die and the slices
# ---------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
    set notch_x [microns $x]
    set notch_y [microns $y]
  }
}

set rows       [slice_rows]
set row_west   [dict get $rows west]
set row_east   [dict get $rows east]
set upper_low  [dict get $rows upper_low]
set upper_high [dict get $rows upper_high]
set lower_low  [dict get $rows lower_low]
set lower_high [dict get $rows lower_high]

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The pixel stages and the distributors' lane stages are fenced by instance
# name. Their unnamed gates are left free and follow the registers by their
# connections. An instance stays in the first region that takes it. The
# other units are left free, and their pins hold them in the channel and in
# the region below the notch: exclusive regions there pushed their gates and
# the repair buffers out against the regions' edges, where the routes
# overflowed.
proc fence {name patterns boxes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} { fail "region $name: no instance matches $patterns" }
  puts [format "region %-12s %5d instances  %s" $name $members $boxes]
}

set length $env(PIXEL_REGION_LENGTH)
set depth  $env(PIXEL_REGION_DEPTH)

# The column channels are kept for wires, since cells there close the only
# way out of them between two slices. The blockages are soft, so that the
# taps stay and repair may still put buffers there.
set halo $env(SLICE_HALO)
foreach column {0 1 2} {
  set west [expr {[microns [[[$block findInst u_slice$column] getBBox] xMax]] + $halo}]
  set east [expr {[microns [[[$block findInst u_slice[expr {$column + 1}]] getBBox] xMin]] - $halo}]
  foreach {low high} [list $lower_low $lower_high $upper_low $upper_high] {
    set blockage [odb::dbBlockage_create $block [to_dbu $west] [to_dbu $low] [to_dbu $east] [to_dbu $high]]
    $blockage setSoft
  }
}

# The stages' registers take a strip along the die edge beside their notch
# pins, and their gates and port buffers the rows between the strip and the
# slices. A region of the margin's full height pushed those down the gap
# east of slice 3, which overflowed.
fence pixels_north {u_pixel_stage[0-3].*} \
  [list [list [expr {$notch_x - $length}] [expr {$die_height - $depth}] $notch_x $die_height]]

fence pixels_south {u_pixel_stage[4-7].*} \
  [list [list $notch_x [expr {$notch_y - $depth}] [expr {$notch_x + $length}] $notch_y]]

# The registers of the lane stages of both distributors stand in a zone in
# the middle of the channel, in front of the input pins of their column's
# two slices. Left free, the mesh lanes of the western slices sat near the
# distributor and sent 305 of their output bits west along the channel,
# which overflowed it. A zone of the channel's full height pushed the lanes'
# gates and repair buffers out to its ends, and the detours overflowed the
# channel there, so the rows above and below a zone are left to them and to
# the buses that pass.
set zone_width  $env(LANE_ZONE_WIDTH)
set zone_middle [expr {($lower_high + $upper_low) / 2}]
set zone_low    [expr {$zone_middle - $env(LANE_ZONE_HEIGHT) / 2}]
set zone_high   [expr {$zone_middle + $env(LANE_ZONE_HEIGHT) / 2}]
foreach column {0 1 2 3} {
  set pins {}
  foreach pin {raw_valid mesh_valid} {
    set box [[[$block findInst u_slice$column] findITerm $pin] getBBox]
    lappend pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set middle [expr {([lindex $pins 0] + [lindex $pins 1]) / 2}]
  set lower_slice [expr {$column + 4}]
  fence lanes_$column [list \
    "u_raw_distributor0.g_lane*${column}*.u_lane.*" "u_raw_distributor1.g_lane*${column}*.u_lane.*" \
    "u_mesh_distributor.g_lane*${column}*.u_lane.*" "u_mesh_distributor.g_lane*${lower_slice}*.u_lane.*"] \
    [list [list [expr {$middle - $zone_width / 2}] $zone_low [expr {$middle + $zone_width / 2}] $zone_high]]
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

source flow/wdu_top/scan_stitch.tcl

global_placement -timing_driven -incremental \
  -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The clocks and scan_en, which case analysis holds, are passed over.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Pins and logic cones are kept as synthesis left them, so that the netlist
# stays close to the one that the equivalence check proves.
repair_timing -setup -skip_pin_swap

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source flow/spares.tcl

detailed_placement
check_placement -verbose

check_supplies

# ---------------------------------------------------------------------------
# Checks and placed timing
# ---------------------------------------------------------------------------

file mkdir $build/place
source flow/wdu_top/report.tcl

save_stage place
write_verilog $build/place/$design.v
