# ===========================================================================
# spares.tcl
# Spare cell groups over the placed standard cells
# ===========================================================================

# Sourced by a placement script after global placement and its repairs,
# ahead of legalization. Each tile of SPARE_PITCH that holds placed cells
# gets one group of SPARE_CELLS near the middle of those cells, with a tie
# cell that holds every spare input low. The groups are left PLACED, so that
# legalization moves them only onto free sites.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($env(SPARE_PITCH) * $dbu)}]

# ---------------------------------------------------------------------------
# Tiles and their placed cells
# ---------------------------------------------------------------------------

# Cell area is also summed in bins of SPARE_BIN, which show the crowding
# around each candidate site.
set bin   [expr {round($env(SPARE_BIN) * $dbu)}]
set tiles [dict create]
set area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr area [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {[$master getWidth] * [$master getHeight]}]
  set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  if {[dict exists $tiles $tile]} {
    lassign [dict get $tiles $tile] x0 y0 x1 y1
    dict set tiles $tile [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set tiles $tile [list $x $y $x $y]
  }
}

# ---------------------------------------------------------------------------
# Keep-out areas
# ---------------------------------------------------------------------------

# Macros, hardened blocks, hard blockages and fenced regions are kept clear,
# so that legalization needs no long move and no group joins a fence.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend keepouts [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend keepouts $box }
}

# Fixed cells, the taps among them, by the row that they stand in
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

proc blocked {x0 y0 x1 y1} {
  global keepouts fixed
  foreach box $keepouts {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 1 }
  }
  if {[dict exists $fixed $y0]} {
    foreach span [dict get $fixed $y0] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 1 }
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Group masters
# ---------------------------------------------------------------------------

set db        [ord::get_db]
set tie       [$db findMaster $env(SPARE_TIE)]
set masters   [lmap name $env(SPARE_CELLS) { $db findMaster $name }]
if {$tie eq "NULL" || "NULL" in $masters} { fail "a spare or tie master is missing from the libraries" }
set width [$tie getWidth]
foreach master $masters { incr width [$master getWidth] }

set rows {}
foreach row [$block getRows] { lappend rows $row }

# First free span of width w in the row nearest (x, y), or in the next rows
# out from it, with the span shifted along the row up to half a pitch each
# way. The result is the span's left end, its row's bottom and orientation.
proc free_span {x y w} {
  global rows pitch
  set ordered [lsort -real -index 0 [lmap row $rows {
    list [expr {abs([[$row getBBox] yMin] - $y)}] $row
  }]]
  foreach entry $ordered {
    set row   [lindex $entry 1]
    set box   [$row getBBox]
    set site  [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - $w / 2 - [$box xMin]) / $site) * $site}]
    for {set shift 0} {$shift <= $pitch / 2} {incr shift $site} {
      foreach x0 [list [expr {$start + $shift}] [expr {$start - $shift}]] {
        set x1 [expr {$x0 + $w}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {[blocked $x0 [$box yMin] $x1 [$box yMax]]} continue
        return [list $x0 [$box yMin] [$row getOrient]]
      }
    }
  }
  fail "no free span of [microns $w] um near ([microns $x], [microns $y])"
}

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

# Gates and ties are dont_touch. The flops are left free and join the clock
# net, so that the tree builder places them on its leaves.
set clock_net [$block findNet $env(SPARE_CLOCK)]
if {$clock_net eq "NULL"} { fail "no clock net $env(SPARE_CLOCK) for the spare flops" }

# A group stands in the least crowded bin within SPARE_REACH of the middle
# of its tile's cells, since that middle often falls among the memories' pin
# faces, where the routes are already short of tracks.
proc crowding {x y} {
  global area bin
  set sum 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
      if {[dict exists $area $key]} { incr sum [dict get $area $key] }
    }
  }
  return $sum
}

proc quiet_point {x y} {
  global bin dbu env
  set reach [expr {round($env(SPARE_REACH) * $dbu) / $bin}]
  set best {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {$dx * $dx + $dy * $dy > $reach * $reach} continue
      set px [expr {$x + $dx * $bin}]
      set py [expr {$y + $dy * $bin}]
      set score [list [crowding $px $py] [expr {$dx * $dx + $dy * $dy}] $px $py]
      if {$best eq {} || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best $score
      }
    }
  }
  lrange $best 2 3
}

# Sites of a group's cells, in the order of the list, as {x y orient}:
# side by side in the one row span nearest (x, y), or each cell in the free
# span of its own width nearest (x, y). The second also marks its sites in
# the fixed spans as it goes, so the caller saves and restores them.
proc row_sites {x y cells} {
  global width
  lassign [free_span $x $y $width] row_x row_y orient
  lmap cell $cells {
    set site [list $row_x $row_y $orient]
    incr row_x [[lindex $cell 1] getWidth]
    set site
  }
}

proc cell_sites {x y cells} {
  global fixed
  lmap cell $cells {
    set cell_width [[lindex $cell 1] getWidth]
    set site [free_span $x $y $cell_width]
    lassign $site cell_x cell_y
    dict lappend fixed $cell_y [list $cell_x [expr {$cell_x + $cell_width}]]
    set site
  }
}

# Distance from (x, y) to the mean of the cells' centres at these sites
proc sites_distance {x y cells sites} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells site $sites {
    set master [lindex $cell 1]
    set sum_x [expr {$sum_x + [lindex $site 0] + [$master getWidth] / 2.0}]
    set sum_y [expr {$sum_y + [lindex $site 1] + [$master getHeight] / 2.0}]
  }
  expr {hypot($sum_x / [llength $cells] - $x, $sum_y / [llength $cells] - $y)}
}

# A group stands in one row, unless its cells one by one would stand more
# than SPARE_REACH nearer its point. That is the case in a strip narrower
# than the group, such as between a hardened block and the core's edge,
# where the nearest row span lies in the next wide channel, far from the
# cells that the group serves.
set reach [expr {round($env(SPARE_REACH) * $dbu)}]
set group 0
set split 0
foreach tile [lsort -dictionary [dict keys $tiles]] {
  lassign [dict get $tiles $tile] x0 y0 x1 y1
  lassign [quiet_point [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y

  set cells [list [list spare_${group}_tie $tie]]
  set index 0
  foreach master $masters {
    lappend cells [list spare_${group}_$index $master]
    incr index
  }

  set sites [row_sites $x $y $cells]
  set saved $fixed
  set single [cell_sites $x $y $cells]
  set fixed $saved
  if {[sites_distance $x $y $cells $single] < [sites_distance $x $y $cells $sites] - $reach} {
    set sites $single
    incr split
  }

  set low [odb::dbNet_create $block spare_${group}_low]
  foreach cell $cells site $sites {
    lassign $cell name master
    lassign $site cell_x cell_y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    dict lappend fixed $cell_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$master eq $tie} { $iterm connect $low }
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
    if {![string match SDF* [$master getName]]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  incr group
}

global_connect
puts [format "spares: %d groups of %d cells on a %.1f um pitch, %d spares, %d groups cell by cell" \
  $group [llength $masters] $env(SPARE_PITCH) [expr {$group * [llength $masters]}] $split]
