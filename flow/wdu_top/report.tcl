# ===========================================================================
# report.tcl
# Checks, timing, size and pixel pins of the placed top
# ===========================================================================

set reports $build/place

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

report_paths $reports

# ---------------------------------------------------------------------------
# Outline and channels
# ---------------------------------------------------------------------------

set die_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  set die_area [expr {$die_area + [microns [lindex $point 0]] * [microns [lindex $next 1]] \
                                - [microns [lindex $next 0]] * [microns [lindex $point 1]]}]
}
set die_area [expr {abs($die_area) / 2}]

set upper {}
set lower {}
foreach inst [block_insts wdu_slice] {
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[$inst getOrient] eq "R0"} { lappend upper $entry } else { lappend lower $entry }
}
set columns {}
foreach row [list $upper $lower] {
  set row [lsort -real -index 0 $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend columns [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]
  }
}
set widest_column [tcl::mathfunc::max {*}$columns]

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

set cells      0
set taps       0
set slvt       0
set cell_area  0.0
set tap_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

# The rows cover the outline less the notch, the slices and their halos, so
# their area is the top's free area.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}

# ---------------------------------------------------------------------------
# Pixel pins
# ---------------------------------------------------------------------------

# The list runs along each notch edge in placed order, north to south on the
# vertical edge and west to east on the horizontal one.
set inset      $env(NOTCH_PIN_INSET)
set vertical   {}
set horizontal {}
foreach bterm [$block getBTerms] {
  if {![string match pix* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set entry [list [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
  if {abs([microns [$box xMax]] + $inset - $notch_x) < 0.001} {
    lappend vertical $entry
  } elseif {abs([microns [$box yMax]] + $inset - $notch_y) < 0.001} {
    lappend horizontal $entry
  } else {
    fail "pixel pin [$bterm getName] is on no notch edge"
  }
}

set pin_list [open $reports/pixel_pins.txt w]
puts $pin_list "# Pixel pins of $design in placed order, written by flow/wdu_top/report.tcl"
puts $pin_list [format "# %-16s %-10s %-6s %-5s %10s %10s" pin edge dir layer x_um y_um]
foreach entry [lsort -real -decreasing -index 4 $vertical] {
  lassign $entry name direction layer x y
  puts $pin_list [format "%-18s %-10s %-6s %-5s %10.3f %10.3f" $name vertical $direction $layer $x $y]
}
foreach entry [lsort -real -index 3 $horizontal] {
  lassign $entry name direction layer x y
  puts $pin_list [format "%-18s %-10s %-6s %-5s %10.3f %10.3f" $name horizontal $direction $layer $x $y]
}
close $pin_list

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set summary [open $reports/summary.rpt w]
puts $summary [format "%-18s %s"          design          $design]
puts $summary [format "%-18s %.3f x %.3f" die_bbox_um     $die_width $die_height]
puts $summary [format "%-18s %.3f x %.3f" notch_um        [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
puts $summary [format "%-18s %.1f"        die_area_um2    $die_area]
puts $summary [format "%-18s %.3f"        west_margin_um  $row_west]
puts $summary [format "%-18s %.3f"        east_gap_um     [expr {$notch_x - $row_east}]]
puts $summary [format "%-18s %.3f"        south_margin_um $lower_low]
puts $summary [format "%-18s %.3f"        north_margin_um [expr {$die_height - $upper_high}]]
puts $summary [format "%-18s %.3f"        row_channel_um  [expr {$upper_low - $lower_high}]]
puts $summary [format "%-18s %.3f"        column_channel_um $widest_column]
puts $summary [format "%-18s %d"          cells           $cells]
puts $summary [format "%-18s %d"          tap_cells       $taps]
puts $summary [format "%-18s %.1f"        cell_area_um2   $cell_area]
puts $summary [format "%-18s %.1f"        free_area_um2   $free_area]
puts $summary [format "%-18s %.2f"        util_pct        [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]
puts $summary [format "%-18s %.1f"        slvt_pct        [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-18s %.1f"        setup_wns_ps    [sta::worst_slack -max]]
puts $summary [format "%-18s %.1f"        setup_tns_ps    [sta::total_negative_slack -max]]
puts $summary [format "%-18s %.1f"        hold_wns_ps     [sta::worst_slack -min]]
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary
