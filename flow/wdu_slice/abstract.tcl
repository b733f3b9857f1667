# ===========================================================================
# abstract.tcl
# Slice abstract LEF and timing view of one corner
# ===========================================================================

source flow/common.tcl

# A view carries the slow clock-to-output of every corner loaded with it, so
# each corner is written in a session of its own.
set corner $env(VIEW_CORNER)
set corner_libs [dict create slow SS typical TT fast FF]
if {![dict exists $corner_libs $corner]} { fail "no corner $corner" }
set lib_corner [dict get $corner_libs $corner]

# The set_driving_cell lines would count a buffer into every arc of the view.
set env(SDC_DRIVERS) 0

read_db $build/final/$design.odb

foreach file [cell_libraries $libs $lib_corner] {
  read_liberty $file
}
read_liberty $libs/fakeram_256x128.lib
read_liberty $libs/fakeram_32x46.lib

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set views $build/views
file mkdir $views
set spef $views/${design}_$corner.spef

# The kit has one set of extraction rules for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# The port budgets count from a register picked by its clock arrival, and the
# loads that they set are timed only once the parasitics are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
