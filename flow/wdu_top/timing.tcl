# ===========================================================================
# timing.tcl
# Setup repair of the routed top on extracted wires
# ===========================================================================

source flow/common.tcl

read_db $build/route/$design.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/timing
file mkdir $reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

read_corner_timing
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

# The repairs of the routing stage see global-route wires. The mesh inputs'
# hold buffers then left those paths at zero, and extraction took up to 20 ps
# more, so the last setup misses are repaired here on the extracted wires.
# The scan enable tree, which the timer sees only with its case lifted, had
# 6% more slew than its limit once extracted, so it is repaired here too.
remove_fillers
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set before_timing [timing_summary extracted]
puts $before_timing

# Pins, cells and places of every net, to find the nets that the repair
# changes, resized cells included
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

set start_shapes [net_shapes]
set start_cells  [llength [$block getInsts]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

with_case_lifted {
  repair_design -slew_margin $env(ROUTE_LIMIT_MARGIN) -cap_margin $env(ROUTE_LIMIT_MARGIN)
}
repair_timing -setup -setup_margin $env(TIMING_SETUP_MARGIN) -skip_pin_swap
detailed_placement
check_placement -verbose

set touched 0
set end_shapes [net_shapes]
dict for {name pins} $end_shapes {
  if {[dict exists $start_shapes $name] && [dict get $start_shapes $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr touched
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $env(ROUTE_TIME_LIMIT) \
  -or_seed $env(ROUTE_SEED) -verbose 1
set violations [markers $reports/drc.rpt]

set repair_cells [expr {[llength [$block getInsts]] - $start_cells}]

set fill_cells $env(FILL_CELLS)
if {[info exists env(DECAP_CELLS)]} { set fill_cells [concat $env(DECAP_CELLS) $fill_cells] }
filler_placement $fill_cells
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after_timing [timing_summary repaired]
puts $after_timing

# Limits on routed wires, as shares of each limit in hand
with_case_lifted {
  set slew_share [sta::max_slew_check_slack_limit]
  set cap_share  [sta::max_capacitance_check_slack_limit]
  report_check_types -max_slew -max_capacitance > $reports/drv_routed.rpt
}
set routed_limits [format "routed limits: %.1f%% of slew and %.1f%% of capacitance in hand" \
  [expr {100 * $slew_share}] [expr {100 * $cap_share}]]
puts $routed_limits

set summary [open $reports/summary.rpt w]
puts $summary [format "%-22s %s" design            $design]
puts $summary [format "%-22s %d" cells_added       $repair_cells]
puts $summary [format "%-22s %d" touched_nets      $touched]
puts $summary [format "%-22s %s" router_violations $violations]
puts $summary $before_timing
puts $summary $after_timing
puts $summary $routed_limits
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary

save_stage timing

if {$violations} { fail "the router left $violations violations, see $reports/drc.rpt" }
if {100 * min($slew_share, $cap_share) < $env(ROUTE_LIMIT_MARGIN)} {
  fail "$routed_limits, short of $env(ROUTE_LIMIT_MARGIN)%, see $reports/drv_routed.rpt"
}
file mkdir $build/final
write_db  $build/final/$design.odb
write_def $build/final/$design.def
