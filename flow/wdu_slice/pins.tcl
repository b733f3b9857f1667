# ===========================================================================
# pins.tcl
# Slice pins on the south and north edges
# ===========================================================================

source flow/common.tcl

load_stage macros

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Edges by port name
# ---------------------------------------------------------------------------

# In R0 the inputs, status, clock, reset and scan pins face the channel to
# the south, and the pixel pins face the north edge.
set south_patterns {clk rst_n raw_* mesh_* ctl_* sts_* scan_*}
set north_patterns {pix_*}

set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach pattern $south_patterns { if {[string match $pattern $name]} { set edge south } }
  foreach pattern $north_patterns { if {[string match $pattern $name]} { set edge north } }
  switch $edge {
    south   { lappend south $name }
    north   { lappend north $name }
    default { fail "port $name matches no pin edge" }
  }
}
puts "pins: [llength $south] south, [llength $north] north"

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*

place_pins -hor_layers M4 -ver_layers $env(PIN_LAYER) \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage pins
