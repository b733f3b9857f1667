# ===========================================================================
# cts.tcl
# Top clock trees balanced to the slice registers
# ===========================================================================

source flow/common.tcl

read_db $build/place/$design.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/cts
file mkdir $reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

read_corner_timing
read_constraints
set_wire_rc -signal -layer $env(SIGNAL_WIRE_LAYER)

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The slice views carry each slice's own insertion as its clock pin's tree
# path, so the builder delays the top's registers to meet the slice
# registers and not the slice clock pins.
estimate_parasitics -placement

clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -buf_list $env(CTS_BUFFER) \
  -max_skew $env(CTS_MAX_SKEW) -apply_ndr none

report_cts -out_file $reports/cts.rpt

# ---------------------------------------------------------------------------
# Constraints with the trees built
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_wire_rc -signal -layer $env(SIGNAL_WIRE_LAYER)
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# Register arrivals at the top, and the arrival at each slice clock pin plus
# the slice's own insertion from its view.
proc top_arrivals {corner} {
  set times {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] { lappend times $time }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]
}

proc slice_pin_arrival {name corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name/clk] }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no clock arrival at $name/clk"
  }
  expr {($early + $late) / 2}
}

proc slice_arrivals {corner} {
  set times [lmap inst [block_insts wdu_slice] { slice_pin_arrival [$inst getName] $corner }]
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# ---------------------------------------------------------------------------
# Slice clock pins
# ---------------------------------------------------------------------------

# The views carry the latest register clock of a slice with the late derate
# as its clock tree path, about 40 ps over the mean, so the tree left the
# slice registers 37 ps ahead of the top's in flat timing. Each slice clock
# pin now gets buffers until its arrival plus the slice's insertion target
# at SS lies within the tolerance of the top registers' mean arrival.
set slice_insertion $env(CTS_SLICE_INSERTION)
set slice_tolerance $env(CTS_SLICE_TOLERANCE)
set delay_buffers 0
foreach inst [block_insts wdu_slice] {
  set name [$inst getName]
  for {set added 0} {1} {incr added} {
    set top_mean [lindex [top_arrivals slow] 0]
    set gap [expr {$top_mean - [slice_pin_arrival $name slow] - $slice_insertion}]
    if {$gap <= $slice_tolerance} break
    if {$added >= 8} { fail [format "%s/clk still %.1f ps ahead after 8 buffers" $name $gap] }
    insert_buffer -buffer_cell $env(CTS_BUFFER) -load_pins [get_pins $name/clk] \
      -buffer_name clock_delay -net_name clock_delay
    incr delay_buffers
    estimate_parasitics -placement
  }
  puts [format "slice clock %s: %d buffers, %.1f ps from the top registers" $name $added $gap]
}

# ---------------------------------------------------------------------------
# Scan enable and design rules
# ---------------------------------------------------------------------------

# scan_en is held by case analysis, which repair_design passes by unless told.
repair_design -case_ports

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_timing -setup -setup_margin 0 -skip_pin_swap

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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

lassign [top_arrivals slow] top_mean top_early top_late top_sinks
lassign [top_arrivals fast] fast_mean fast_early fast_late
lassign [slice_arrivals slow] pin_mean pin_early pin_late

set summary [open $reports/summary.rpt w]
puts $summary [format "%-24s %s"   design                   $design]
puts $summary [format "%-24s %d"   cells                    [llength [$block getInsts]]]
puts $summary [format "%-24s %d"   hold_buffers             $hold_buffers]
puts $summary [format "%-24s %d"   slice_delay_buffers      $delay_buffers]
puts $summary [format "%-24s %d"   top_registers            $top_sinks]
puts $summary [format "%-24s %.1f" top_slow_mean_ps         $top_mean]
puts $summary [format "%-24s %.1f" top_slow_spread_ps       [expr {$top_late - $top_early}]]
puts $summary [format "%-24s %.1f" top_fast_mean_ps         $fast_mean]
puts $summary [format "%-24s %.1f" top_fast_spread_ps       [expr {$fast_late - $fast_early}]]
puts $summary [format "%-24s %.1f" slice_pin_slow_mean_ps   $pin_mean]
puts $summary [format "%-24s %.1f" slice_pin_slow_spread_ps [expr {$pin_late - $pin_early}]]
puts $summary [format "%-24s %.1f" setup_wns_slow_ps        [sta::worst_slack -max -scene slow]]
puts $summary [format "%-24s %.1f" setup_tns_ps             [sta::total_negative_slack -max]]
puts $summary [format "%-24s %.1f" hold_wns_fast_ps         [sta::worst_slack -min -scene fast]]
puts $summary [format "%-24s %.1f" hold_wns_slow_ps         [sta::worst_slack -min -scene slow]]
puts $summary [format "%-24s %.1f" hold_tns_ps              [sta::total_negative_slack -min]]
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary

save_stage cts
