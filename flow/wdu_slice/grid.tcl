# ===========================================================================
# grid.tcl
# Slice power grid, M1 rails to M6 supply pins
# ===========================================================================

source flow/common.tcl

load_stage pins

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The rails are doubled on M2, as in the platform's grid, so that the via
# stacks to M5 land on a rail on both cut layers.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_M5_PITCH) -offset $env(GRID_M5_OFFSET)
add_pdn_stripe  -grid core -layer M6 -width $env(GRID_M6_WIDTH) -spacing $env(GRID_M6_SPACING) \
  -pitch $env(GRID_M6_PITCH) -offset $env(GRID_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The macros' supply stripes run east-west on M4, and M5 straps cross them.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE -grid_over_pg_pins \
  -halo [list $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO) $env(MACRO_HALO)]
add_pdn_stripe  -grid macros -layer M5 -width $env(GRID_M5_WIDTH) -spacing $env(GRID_M5_SPACING) \
  -pitch $env(GRID_MACRO_M5_PITCH) -offset $env(GRID_MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies

save_stage grid
