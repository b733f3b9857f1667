# ===========================================================================
# pins.tcl
# Top pins on the west, south and notch edges
# ===========================================================================

source flow/common.tcl

read_db $build/floorplan/$design.odb
read_timing
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the placed slices
# ---------------------------------------------------------------------------

# The notch corner is the die polygon's inner vertex, the one point that is
# neither on the west or south edge nor on the bounding box's far corners.
set die       [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set notch_x   $die_width
set notch_y   $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
  set x [microns [lindex $point 0]]
  set y [microns [lindex $point 1]]
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x == $die_width} { fail "the die has no notch" }

set rows       [slice_rows]
set row_west   [dict get $rows west]
set row_east   [dict get $rows east]
set upper_low  [dict get $rows upper_low]
set lower_high [dict get $rows lower_high]
set channel_middle [expr {($upper_low + $lower_high) / 2}]
set rows_middle    [expr {($row_west + $row_east) / 2}]

puts [format "pins: notch at %.3f %.3f, channel %.3f to %.3f, rows %.3f to %.3f" \
  $notch_x $notch_y $lower_high $upper_low $row_west $row_east]

# ---------------------------------------------------------------------------
# Pixel pins on the notch edges
# ---------------------------------------------------------------------------

# Each stream's pins stand together in stream order: valid, sof, eol, the
# colour bits from the top down, then its ready.
proc stream_pins {stream} {
  set names [list pix${stream}_valid pix${stream}_sof pix${stream}_eol]
  for {set bit 29} {$bit >= 0} {incr bit -1} { lappend names "pix${stream}_rgb\[$bit\]" }
  lappend names pix${stream}_ready
  return $names
}

set edge_layer  $env(EDGE_PIN_LAYER)
set south_layer $env(SOUTH_PIN_LAYER)
set track       0.064
set pin_pitch   [expr {$env(PIXEL_PIN_TRACKS) * $track}]
set pin_depth   0.128

# The router walls off the notch as an obstruction on every layer, and pins
# that touched it were shorts with an end-of-line fault each, so the notch
# pins stand two tracks inside the edge, past the spacing to wide metal.
set inset $env(NOTCH_PIN_INSET)

# The vertical edge runs south from near the north-east corner of the west
# part, on the edge layer's tracks.
set y [expr {floor(($die_height - $env(NOTCH_PIN_OFFSET) - 0.016) / $track) * $track + 0.016}]
foreach stream {0 1 2 3} {
  foreach name [stream_pins $stream] {
    place_pin -pin_name $name -layer $edge_layer \
      -location [list [expr {$notch_x - $inset - $pin_depth / 2}] $y] -pin_size [list $pin_depth 0.032]
    set y [expr {$y - $pin_pitch}]
  }
}

# Wires to pins beside the upper row would have to run down the gap east of
# slice 3, which overflowed, so every pin of the vertical edge faces the
# north margin.
set lowest_pin [expr {$y + $pin_pitch}]
if {$lowest_pin < [dict get $rows upper_high]} {
  fail [format "the notch pins reach down to %.3f um, below the north margin at %.3f um" \
    $lowest_pin [dict get $rows upper_high]]
}

# The horizontal edge runs east from the notch's inner corner.
set x [expr {ceil(($notch_x + $env(NOTCH_PIN_OFFSET) - 0.016) / $track) * $track + 0.016}]
foreach stream {4 5 6 7} {
  foreach name [stream_pins $stream] {
    place_pin -pin_name $name -layer $south_layer \
      -location [list $x [expr {$notch_y - $inset - $pin_depth / 2}]] -pin_size [list 0.032 $pin_depth]
    set x [expr {$x + $pin_pitch}]
  }
}

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

# The clock enters below the middle of the slice rows, under the balance
# point in the channel.
set clock_x [expr {round(($rows_middle - 0.016) / $track) * $track + 0.016}]
place_pin -pin_name clk -layer $south_layer \
  -location [list $clock_x [expr {$pin_depth / 2}]] -pin_size [list 0.032 $pin_depth]

# ---------------------------------------------------------------------------
# Other pins by edge
# ---------------------------------------------------------------------------

set camera_low  [expr {$channel_middle - $env(CAMERA_PIN_SPAN) / 2}]
set camera_high [expr {$channel_middle + $env(CAMERA_PIN_SPAN) / 2}]
set clock_low   [expr {$clock_x - 10}]
set clock_high  [expr {$clock_x + 10}]

# The joined slice chains k and k + 4 of a column enter and leave below that
# column, the top's core chain by the clock, and the cfg_clk chain beside the
# register port.
set column_low  {}
set column_high {}
foreach column {0 1 2 3} {
  set box [[$block findInst u_slice$column] getBBox]
  lappend column_low  [expr {[microns [$box xMin]] + 4}]
  lappend column_high [expr {[microns [$box xMax]] - 4}]
}

set camera_pins {}
set clock_pins  {}
set east_pins   {}
set scan_pins   [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -matchvar match -- $name {
    {^cam}                    { lappend camera_pins $name }
    {^(rst_n|scan_en)$}       { lappend clock_pins $name }
    {^scan_(in|out)\[(\d+)\]$} {
      set chain [lindex $match 2]
      if {$chain < 16} {
        dict lappend scan_pins [expr {$chain / 4}] $name
      } elseif {$chain == 16} {
        lappend clock_pins $name
      } else {
        lappend east_pins $name
      }
    }
    {^(cfg_|mesh_|reg_)}      { lappend east_pins $name }
    {^(pix|clk$)}             {}
    default                   { fail "port $name matches no pin edge" }
  }
}
puts "pins: [llength $camera_pins] west, [llength $clock_pins] by the clock, [llength $east_pins] south-east"

set_io_pin_constraint -pin_names $camera_pins -region left:$camera_low-$camera_high
set_io_pin_constraint -pin_names $clock_pins  -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names $east_pins   -region bottom:$notch_x-$die_width
dict for {column names} $scan_pins {
  set_io_pin_constraint -pin_names $names \
    -region bottom:[lindex $column_low $column]-[lindex $column_high $column]
}

place_pins -hor_layers $edge_layer -ver_layers $south_layer \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage pins
