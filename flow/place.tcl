# ===========================================================================
# place.tcl
# Global placement with scan stitching, legalization and placed timing
# ===========================================================================

source flow/common.tcl

load_stage scan

# M1 carries only the cells' pins and rails, so signals start on M2.
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLOCK_LAYER)-$env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------------------
# Placement for the scan order
# ---------------------------------------------------------------------------

global_placement -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -incremental \
  -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED)

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# The clock and scan_en are passed over: the clock has the tree's root
# buffer, and scan_en, held by case analysis, already meets only buffers.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source flow/spares.tcl

detailed_placement
check_placement -verbose

check_supplies

# ---------------------------------------------------------------------------
# Checks and placed timing
# ---------------------------------------------------------------------------

file mkdir $build/place
source flow/report.tcl

save_stage place
write_verilog $build/place/$design.v
