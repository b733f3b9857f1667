# ===========================================================================
# place.tcl
# Top regions, global placement, legalization and placed timing
# ===========================================================================

source flow/common.tcl

read_db $build/grid/$design.odb
read_timing
read_liberty build/wdu_slice/views/wdu_slice_slow.lib
read_constraints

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

fence channel {u_raw_distributor*} \
  [list [list $row_west $lower_high $row_east $upper_low]]

fence pixels_north {u_pixel_stage[0-3].*} [list \
  [list [expr {$notch_x - $length}] $upper_high $notch_x $die_height] \
  [list $row_east [expr {$upper_high - $length}] $notch_x $upper_high]]

fence pixels_south {u_pixel_stage[4-7].*} \
  [list [list $notch_x [expr {$notch_y - $depth}] [expr {$notch_x + $length}] $notch_y]]

fence south_east {u_mesh_distributor.* u_frame_sequencer.* u_register_port.* u_register_file.*} \
  [list [list $notch_x 0 $die_width $env(SOUTH_EAST_HEIGHT)]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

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
