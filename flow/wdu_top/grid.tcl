# ===========================================================================
# grid.tcl
# Top power grid, M1 rails to M9 straps and slice pins
# ===========================================================================

source flow/common.tcl

read_db $build/pins/$design.odb
read_timing
read_constraints

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Top grid
# ---------------------------------------------------------------------------

# The rails reach M8 through M5 straps in the top's own rows, since M8 runs
# parallel to them. The vias above M6 get a wider cut pitch than pdngen
# draws by default, which breaks the via spacing rules there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe  -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid top -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_M5_PITCH) -offset $env(GRID_M5_OFFSET)
add_pdn_stripe  -grid top -layer M8 -width $env(GRID_M8_WIDTH) -spacing $env(GRID_M8_SPACING) \
  -pitch $env(GRID_M8_PITCH) -offset $env(GRID_M8_OFFSET)
add_pdn_stripe  -grid top -layer M9 -width $env(GRID_M9_WIDTH) -spacing $env(GRID_M9_SPACING) \
  -pitch $env(GRID_M9_PITCH) -offset $env(GRID_M9_OFFSET)
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch $env(GRID_UPPER_CUT_PITCH)
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $env(GRID_UPPER_CUT_PITCH)

# ---------------------------------------------------------------------------
# Slice grid
# ---------------------------------------------------------------------------

# The slices' M6 supply pins run east-west, as M8 does, so they are joined
# where the M9 straps cross them, by stacks through M7 and M8.
define_pdn_grid -name slices -macro -cells {wdu_slice} -voltage_domains CORE \
  -halo [list $env(SLICE_HALO) $env(SLICE_HALO) $env(SLICE_HALO) $env(SLICE_HALO)]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch $env(GRID_UPPER_CUT_PITCH)

pdngen

check_supplies

save_stage grid
