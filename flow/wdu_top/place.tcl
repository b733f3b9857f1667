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

# The units' registers are fenced by instance name. Their unnamed gates are
# left free and follow the registers by their connections.
proc fence {name patterns boxes {excluded {}}} {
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
    if {[lsearch -glob $excluded [$inst getName]] >= 0} continue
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

fence pixels_north {u_pixel_stage[0-3].*} [list \
  [list [expr {$notch_x - $length}] $upper_high $notch_x $die_height] \
  [list $row_east [expr {$upper_high - $length}] $notch_x $upper_high]]

fence pixels_south {u_pixel_stage[4-7].*} \
  [list [list $notch_x [expr {$notch_y - $depth}] [expr {$notch_x + $length}] $notch_y]]

# The raw distributors and the mesh distributor's lane stages are left free,
# so that their pins pull them into the channel. An exclusive region there
# pushed their gates and the repair buffers out into the column channels
# and the margins.
fence south_east {u_mesh_distributor.* u_frame_sequencer.* u_register_port.* u_register_file.*} \
  [list [list $notch_x 0 $die_width $env(SOUTH_EAST_HEIGHT)]] {u_mesh_distributor.g_lane*}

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
