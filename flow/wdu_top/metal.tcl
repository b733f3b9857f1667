# ===========================================================================
# metal.tcl
# Metal-only ECO of the routed top on its spares
# ===========================================================================

source flow/common.tcl

# The change is timed against the slices that the top holds at this point,
# those of the parity ECO.
set env(BLOCK_VIEWS) $env(METAL_BLOCK_VIEWS)

read_db $env(METAL_START)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build/eco
file mkdir $reports

read_corner_timing
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $env(CTS_WIRE_LAYER)

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) $env(ROUTE_LAYER_ADJUST)

set start_cells [llength [$block getInsts]]

# The database holds no global routes, so both timings come from placement
# estimates, which show what the change does. Sign-off times the extracted
# layout.
set_wire_rc -signal -layer $env(SIGNAL_WIRE_LAYER)
estimate_parasitics -placement
set start_timing [timing_summary start]
puts $start_timing

# ---------------------------------------------------------------------------
# Lookups
# ---------------------------------------------------------------------------

# The plan names cells and nets without the escapes of the database.
set inst_names [dict create]
foreach inst [$block getInsts] { dict set inst_names [string map {\\ {}} [$inst getName]] $inst }
set net_names [dict create]
foreach net [$block getNets] { dict set net_names [string map {\\ {}} [$net getName]] $net }

proc find_inst {name} {
  global inst_names
  if {![dict exists $inst_names $name]} { fail "no instance $name" }
  dict get $inst_names $name
}

# Nets of the change are created on first use, and any other must exist.
proc find_net {name} {
  global net_names block
  if {[dict exists $net_names $name]} { return [dict get $net_names $name] }
  if {![string match eco_* $name]} { fail "no net $name" }
  set net [odb::dbNet_create $block $name]
  dict set net_names $name $net
  return $net
}

set touched_nets {}
set used_spares  {}

proc connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
    lappend touched_nets $old
  }
  $iterm connect $net
  lappend touched_nets $net
}

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------

# A used spare leaves its tie net on the inputs that the change names; its
# output joins the change. A spare flop keeps its clock and its scan pins.
proc spare_gate {name inputs output_pin output} {
  global used_spares
  set spare [find_inst $name]
  if {![regexp {^spare_\d+_\d+$} $name] || [[$spare findITerm $output_pin] getNet] ne "NULL"} {
    fail "$name is not a free spare"
  }
  set keep [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach {pin net} $inputs { connect $spare $pin [find_net $net] }
  connect $spare $output_pin [find_net $output]
  $spare setDoNotTouch $keep
  lappend used_spares $name
}

proc move_pin {name pin net} {
  connect [find_inst $name] $pin [find_net $net]
}

# Every load of a net but the gate that now drives them moves to the gate's
# output.
proc move_loads {from to gate} {
  set source [find_net $from]
  set target [find_net $to]
  set moved 0
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $gate} continue
    connect [$iterm getInst] [[$iterm getMTerm] getName] $target
    incr moved
  }
  if {!$moved} { fail "$from has no load to move" }
}

global_route -start_incremental

source $env(METAL_PLAN)

# No cell may be added, removed or moved by the change.
if {[llength [$block getInsts]] != $start_cells} { fail "the cell count changed" }

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The wires of every net whose pins changed are removed, so that the router
# connects the new pins.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt -droute_time_limit $env(ROUTE_TIME_LIMIT) \
  -or_seed $env(ROUTE_SEED) -verbose 1

set violations 0
if {[file exists $reports/drc.rpt]} {
  set report [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}

check_placement -verbose
check_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set metal_timing [timing_summary metal]
puts $metal_timing
report_checks -path_delay max -scene slow -through [get_pins -of_objects [get_cells $used_spares]] \
  -fields {slew cap fanout} -digits 1 > $reports/spares.setup.rpt
report_checks -path_delay min -scene fast -through [get_pins -of_objects [get_cells $used_spares]] \
  -fields {slew cap fanout} -digits 1 > $reports/spares.hold.rpt

set summary [open $reports/summary.rpt w]
puts $summary [format "%-22s %s" design            $design]
puts $summary [format "%-22s %s" start             $env(METAL_START)]
puts $summary [format "%-22s %d" spares_used       [llength $used_spares]]
puts $summary [format "%-22s %d" touched_nets      [llength $touched_nets]]
puts $summary [format "%-22s %s" router_violations $violations]
puts $summary $start_timing
puts $summary $metal_timing
close $summary

save_stage eco
if {$violations} { fail "the router left $violations violations, see $reports/drc.rpt" }

file mkdir $build/final
write_db  $build/final/$design.odb
write_def $build/final/$design.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[get_lib_cells -quiet */$name] eq ""} { lappend physical $name }
  }
}
write_verilog -remove_cells $physical $build/final/$design.v
