# ===========================================================================
# cts.tcl
# Clock tree, timing repair after the tree and legalization
# ===========================================================================

source flow/common.tcl

read_db $build/place/$design.odb

set block   [ord::get_db_block]
set reports $build/cts
file mkdir $reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

read_corner_timing
read_constraints

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# trunks run on M5 (19 ohm/um).
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their pins join the register tree afterwards.
set macro_clocks {}
foreach inst [block_insts fakeram*] {
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin
  $pin disconnect
}

set free_registers {}
foreach pin [[$block findNet clk] getITerms] {
  if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} { lappend free_registers $pin }
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# Root nets without a non-default rule, since with one the repair after the
# tree can stop on ODB-0445.
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFER) \
  -max_skew $env(CTS_MAX_SKEW) -apply_ndr none

report_cts -out_file $reports/cts.rpt

# ---------------------------------------------------------------------------
# Macro clock pins on the register tree
# ---------------------------------------------------------------------------

# Each macro gets a leaf buffer of its own beside the nearest leaf driver,
# on that driver's input. Hung on a register leaf, its 25 fF clock pin slowed
# the leaf's edges past the slew limit.
set leaf_nets {}
foreach pin $free_registers {
  set net [$pin getNet]
  if {$net ni $leaf_nets} { lappend leaf_nets $net }
}

set macro_buffer [[ord::get_db] findMaster $env(CTS_BUFFER)]
set macro_count 0
foreach pin $macro_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} { fail "no leaf net of the clock tree for [[$pin getInst] getName]" }

  set leaf_driver [[$nearest getFirstOutput] getInst]
  set branch [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$macro_count]
  set net    [odb::dbNet_create $block clock_macro_net_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$leaf_driver getLocation]
  $buffer setPlacementStatus PLACED
  incr macro_count

  puts [format "macro clock %s on %s beside %s, %.1f um away" [[$pin getInst] getName] \
    [$buffer getName] [$leaf_driver getName] [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# ---------------------------------------------------------------------------
# Constraints with the tree built
# ---------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# Arrival at the rising-edge register clock pins, as the port budgets count
# it, with the macros apart.
proc arrival_spread {corner kind} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    set macro [string match fakeram* [get_property [$pin instance] ref_name]]
    if {$macro == ($kind eq "macros")} { lappend times $time }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

lassign [arrival_spread slow registers] tree_mean tree_early tree_late tree_sinks
puts [format "tree arrival at slow: mean %.1f, %.1f to %.1f ps over %d registers" \
  $tree_mean $tree_early $tree_late $tree_sinks]

# The builder balances the tree but sets no latency, so a shorter tree is
# lengthened at its root, where every register sees the same delay. The
# routed tree comes out faster than this stage's estimate by about
# CTS_ROUTED_OFFSET, so the estimate aims that much over the target.
set latency_target [expr {$env(CTS_LATENCY_TARGET) + $env(CTS_ROUTED_OFFSET)}]
set latency_range  $env(CTS_LATENCY_RANGE)
set root_buffers 0
while {$tree_mean < $latency_target - $latency_range / 2.0} {
  if {$root_buffers >= 12} { fail [format "insertion %.1f ps after 12 root buffers" $tree_mean] }
  set root [get_nets -of_objects [get_ports clk]]
  insert_buffer -buffer_cell $env(CTS_BUFFER) -net $root -buffer_name clock_root -net_name clock_root
  incr root_buffers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  lassign [arrival_spread slow registers] tree_mean tree_early tree_late tree_sinks
  puts [format "root buffer %d: mean %.1f ps" $root_buffers $tree_mean]
}
if {$tree_mean > $latency_target + $latency_range} {
  fail [format "insertion %.1f ps, over %d + %d ps" $tree_mean $latency_target $latency_range]
}

# ---------------------------------------------------------------------------
# Scan enable and design rules
# ---------------------------------------------------------------------------

# scan_en is held by case analysis, which repair_design passes by unless told.
repair_design -case_ports

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0

set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]

detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

check_constraints

report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_clock_latency -scenes slow -digits 1 >  $reports/clock.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/clock.rpt
report_clock_skew -scenes slow -digits 1    >> $reports/clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

lassign [arrival_spread slow registers] slow_mean slow_early slow_late
lassign [arrival_spread fast registers] fast_mean fast_early fast_late
lassign [arrival_spread slow macros] macro_mean macro_early macro_late

set scan_loads [llength [[$block findNet scan_en] getITerms]]

set summary [open $reports/summary.rpt w]
puts $summary [format "%-22s %s"      design                 $design]
puts $summary [format "%-22s %d"      cells                  [llength [$block getInsts]]]
puts $summary [format "%-22s %d"      root_buffers           $root_buffers]
puts $summary [format "%-22s %d"      hold_buffers           $hold_buffers]
puts $summary [format "%-22s %d"      scan_en_loads          $scan_loads]
puts $summary [format "%-22s %.1f"    insertion_slow_mean_ps $slow_mean]
puts $summary [format "%-22s %.1f"    insertion_slow_min_ps  $slow_early]
puts $summary [format "%-22s %.1f"    insertion_slow_max_ps  $slow_late]
puts $summary [format "%-22s %.1f"    spread_slow_ps         [expr {$slow_late - $slow_early}]]
puts $summary [format "%-22s %.1f"    insertion_fast_mean_ps $fast_mean]
puts $summary [format "%-22s %.1f"    spread_fast_ps         [expr {$fast_late - $fast_early}]]
puts $summary [format "%-22s %.1f"    macro_slow_min_ps      $macro_early]
puts $summary [format "%-22s %.1f"    macro_slow_max_ps      $macro_late]
puts $summary [format "%-22s %.1f"    setup_wns_slow_ps      [sta::worst_slack -max -scene slow]]
puts $summary [format "%-22s %.1f"    setup_tns_ps           [sta::total_negative_slack -max]]
puts $summary [format "%-22s %.1f"    hold_wns_fast_ps       [sta::worst_slack -min -scene fast]]
puts $summary [format "%-22s %.1f"    hold_wns_slow_ps       [sta::worst_slack -min -scene slow]]
puts $summary [format "%-22s %.1f"    hold_tns_ps            [sta::total_negative_slack -min]]
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary

save_stage cts
