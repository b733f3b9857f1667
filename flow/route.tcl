# ===========================================================================
# route.tcl
# Global and detailed routing, antenna check and fill
# ===========================================================================

source flow/common.tcl

read_db $build/cts/$design.odb

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/route
file mkdir $reports

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

read_corner_timing

# The timer reports the arcs that the fast libraries lack (STA-1122) when it
# first links them, which must happen before the constraints are read.
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

# A stage stopped here keeps its database beside the reports, since make
# removes the targets of a failed stage.
proc stop {message} {
  global reports design
  write_db  $reports/${design}_stopped.odb
  write_def $reports/${design}_stopped.def
  fail $message
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_LAYER_ADJUST)

# An overflowed route is kept, with its congestion map, so that its cause can
# be read before the stage stops. The map is written only where there is
# overflow, so an old one would be read as new.
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# The congestion report has one marker a congested gcell.
set overflow [markers $reports/congestion.rpt]

estimate_parasitics -global_routing
set global_timing [timing_summary global]
puts $global_timing

# A handful of gcells a track over at the top's slice pins is left to the
# detailed router, which must then end with no violation.
if {$overflow > $env(ROUTE_OVERFLOW_LIMIT)} {
  stop "global route overflows in $overflow gcells, see $reports/congestion.rpt"
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

repair_design

if {[info exists env(SCAN_ENABLE_PORT)]} {
  with_case_lifted {
    repair_design -slew_margin $env(ROUTE_LIMIT_MARGIN) -cap_margin $env(ROUTE_LIMIT_MARGIN)
  }
}

# A level may ask for setup margin on the global routes, which the
# extracted wires of sign-off then eat into. The hold repair keeps it too,
# since its buffers on the top's mesh inputs took those paths to zero.
set setup_margin [expr {[info exists env(ROUTE_SETUP_MARGIN)] ? $env(ROUTE_SETUP_MARGIN) : 0}]
set hold_setup_margin [expr {[info exists env(HOLD_SETUP_MARGIN)] ? $env(HOLD_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $env(HOLD_MARGIN) -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
set repaired_timing [timing_summary repaired]
puts $repaired_timing

# Detailed routing is worth its time only where timing nearly meets.
if {[sta::worst_slack -max -scene slow] < $env(ROUTE_SETUP_FLOOR) ||
    [sta::worst_slack -min -scene fast] < $env(ROUTE_HOLD_FLOOR)} {
  stop "timing after global route is far off: $repaired_timing"
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $env(ROUTE_TIME_LIMIT) \
  -or_seed $env(ROUTE_SEED) -verbose 1
set violations [markers $reports/drc.rpt]

# ---------------------------------------------------------------------------
# Antennas and fill
# ---------------------------------------------------------------------------

# ASAP7's technology LEF has no antenna rules, so this check can find nothing.
set antennas [check_antennas -report_file $reports/antenna.rpt]

# Decaps of up to 22 sites fill the top's empty rows with a tenth of the
# instances that two-site fillers need, which the sign-off's layout checks
# would otherwise spend most of their time on.
set fill_cells $env(FILL_CELLS)
if {[info exists env(DECAP_CELLS)]} { set fill_cells [concat $env(DECAP_CELLS) $fill_cells] }
set cells_before_fill [llength [$block getInsts]]
filler_placement $fill_cells
set fill_count [expr {[llength [$block getInsts]] - $cells_before_fill}]
check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set routed_timing [timing_summary routed]
puts $routed_timing

report_clock_latency -scenes slow -digits 1 >  $reports/clock.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/clock.rpt
report_clock_skew -scenes slow -digits 1    >> $reports/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drv.rpt

# The SRAM address pins close the bank scheduler's path of the cycle in
# which a gather arrives, so their routed nets and slack are listed.
set macro_pins [open $reports/macro_pins.rpt w]
puts $macro_pins [format "%-56s %5s %14s %14s" macro pins "longest_net_um" "worst_slack_ps"]
foreach inst [block_insts fakeram*] {
  set longest 0.0
  set worst Inf
  set count 0
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match addr_in* $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { fail "[$inst getName]/$name has no routed net" }
    set longest [expr {max($longest, [microns [[$net getWire] getLength]])}]
    set worst [expr {min($worst, [get_property [get_pins "[$inst getName]/$name"] slack_max])}]
    incr count
  }
  puts $macro_pins [format "%-56s %5d %14.1f %14.1f" [$inst getName] $count $longest $worst]
}
close $macro_pins

# The worst path from the raw SRAMs' read data, with their derated arcs.
set raw_reads {}
foreach inst [block_insts fakeram_256x128] { lappend raw_reads {*}[get_pins "[$inst getName]/rd_out*"] }
if {[llength $raw_reads]} {
  report_checks -path_delay max -scene slow -through $raw_reads -fields {slew cap fanout} -digits 1 \
    > $reports/macro_read.rpt
}

set wire 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [expr {$wire + [[$net getWire] getLength]}]
}
set wire_um [expr {$wire / [$block getDbUnitsPerMicron]}]

set summary [open $reports/summary.rpt w]
puts $summary [format "%-22s %s"   design           $design]
puts $summary [format "%-22s %d"   cells            [llength [$block getInsts]]]
puts $summary [format "%-22s %d"   overflow_gcells  $overflow]
puts $summary [format "%-22s %s"   router_violations $violations]
puts $summary [format "%-22s %s"   antenna_nets     $antennas]
puts $summary [format "%-22s %.0f" wire_length_um   $wire_um]
puts $summary $global_timing
puts $summary $repaired_timing
puts $summary $routed_timing
if {[info exists env(DECAP_CELLS)]} { puts $summary [format "%-22s %d" fill_cells $fill_count] }
close $summary

set summary [open $reports/summary.rpt]
puts [read $summary]
close $summary

save_stage route

if {$violations == 0} {
  file mkdir $build/final
  write_db  $build/final/$design.odb
  write_def $build/final/$design.def
}
