# ===========================================================================
# report.tcl
# Checks, timing and size of a placed stage
# ===========================================================================

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/place

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Constraint checks
# ---------------------------------------------------------------------------

report_paths $reports

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set die  [$block getDieArea]

set cells 0
set slvt  0
set flops 0
set taps  0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name]} { incr taps; continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[string match SDFH* $name]}          { incr flops }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

# Hold is reported before the clock tree and with ideal clocks, so it shows
# only paths that need no tree to fail.
set summary [open $reports/summary.rpt w]
puts $summary [format "%-16s %s"           design       $design]
puts $summary [format "%-16s %.3f x %.3f"  die_um       [microns [$die dx]] [microns [$die dy]]]
puts $summary [format "%-16s %.3f x %.3f"  core_um      [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "%-16s %d"           cells        $cells]
puts $summary [format "%-16s %d"           scan_flops   $flops]
puts $summary [format "%-16s %d"           tap_cells    $taps]
puts $summary [format "%-16s %.1f"         slvt_pct     [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-16s %.1f"         util_pct     [expr {100.0 * $area / $core_area}]]
puts $summary [format "%-16s %.1f"         setup_wns_ps [sta::worst_slack -max]]
puts $summary [format "%-16s %.1f"         setup_tns_ps [sta::total_negative_slack -max]]
puts $summary [format "%-16s %.1f"         hold_wns_ps  [sta::worst_slack -min]]
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary

set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > 25.0} { fail [format "SLVT cells are %.1f%% of %d, over 25%%" $slvt_share $cells] }
