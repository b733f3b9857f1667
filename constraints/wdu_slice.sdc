# ===========================================================================
# wdu_slice.sdc
# Slice clock, derates and port budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Core clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $slice_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so their arcs carry twice the
# derate of the cells at every corner.
set slice_macros [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $slice_macros
set_timing_derate -late  1.10 -cell_delay $slice_macros

# ---------------------------------------------------------------------------
# Scan mode
# ---------------------------------------------------------------------------

# Scan enable is held low in func and high in shift, which selects the
# capture or the shift paths and opens the clock gates for shift.
set_case_analysis $slice_scan_en [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port loads and drivers
# ---------------------------------------------------------------------------

set_load 5 [all_outputs]

# Timing views are written with SDC_DRIVERS=0, since a driving cell on the
# clock port would be counted into every arc of the view.
set slice_drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set slice_drivers $::env(SDC_DRIVERS) }
if {$slice_drivers} { source [file join [file dirname [info script]] wdu_slice_drivers.sdc] }

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- Reset, raw beats and mesh points -------------------------------------

set slice_in_stream [get_ports {rst_n raw_valid raw_data* raw_sof raw_eol raw_frame* mesh_valid mesh_data*}]
set slice_out_ready [get_ports {raw_ready mesh_ready}]

set_input_delay  {*}$outside -max $slice_budget $slice_in_stream
set_input_delay  {*}$outside -min 0             $slice_in_stream
set_output_delay {*}$outside -max $slice_budget $slice_out_ready
set_output_delay {*}$outside -min 0             $slice_out_ready

# ---- Pixels ---------------------------------------------------------------

set slice_in_pixel  [get_ports {pix_ready}]
set slice_out_pixel [get_ports {pix_valid pix_rgb* pix_sof pix_eol}]

set_input_delay  {*}$outside -max $slice_budget $slice_in_pixel
set_input_delay  {*}$outside -min 0             $slice_in_pixel
set_output_delay {*}$outside -max $slice_budget $slice_out_pixel
set_output_delay {*}$outside -min 0             $slice_out_pixel

# ---- Straps, control and status -------------------------------------------

set slice_in_control  [get_ports {ctl_*}]
set slice_out_status  [get_ports {sts_*}]

set_input_delay  {*}$outside -max $slice_budget $slice_in_control
set_input_delay  {*}$outside -min 0             $slice_in_control
set_output_delay {*}$outside -max $slice_budget $slice_out_status
set_output_delay {*}$outside -min 0             $slice_out_status

# ---- Scan -----------------------------------------------------------------

set slice_in_scan  [get_ports {scan_en scan_in*}]
set slice_out_scan [get_ports {scan_out*}]

set_input_delay  {*}$outside -max $slice_budget $slice_in_scan
set_input_delay  {*}$outside -min 0             $slice_in_scan
set_output_delay {*}$outside -max $slice_budget $slice_out_scan
set_output_delay {*}$outside -min 0             $slice_out_scan
