# ===========================================================================
# wdu_top.sdc
# Top clocks, crossings, resets and port budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $top_core_period [get_ports clk]
create_clock -name cfg_clk -period 10000            [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Scan mode
# ---------------------------------------------------------------------------

# Scan enable is held low in func and high in shift, which selects the
# capture or the shift paths and opens the clock gates for shift.
set_case_analysis $top_scan_en [get_ports scan_en]

# ---------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ---------------------------------------------------------------------------

# The register port's request and completion toggles are two-flop
# synchronized, and its address, data and read data are held stable by the
# four-phase handshake until the toggle that reports them has crossed. Only
# the delay of the crossing wires and logic is bounded, to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# Hold between the asynchronous clocks has no meaning on these synchronized
# or handshake-held paths.
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Port loads and drivers
# ---------------------------------------------------------------------------

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# ---- Cameras, west edge ---------------------------------------------------

set top_in_camera  [get_ports {cam*_valid cam*_data* cam*_sof cam*_eol}]
set top_out_camera [get_ports {cam0_ready cam1_ready}]

set_input_delay  {*}$core_outside -max $top_camera_budget $top_in_camera
set_input_delay  {*}$core_outside -min 0                  $top_in_camera
set_output_delay {*}$core_outside -max $top_camera_budget $top_out_camera
set_output_delay {*}$core_outside -min 0                  $top_out_camera

# ---- Pixel outputs, notch edges -------------------------------------------

set top_in_pixel  [get_ports {pix*_ready}]
set top_out_pixel [get_ports {pix*_valid pix*_rgb* pix*_sof pix*_eol}]

set_input_delay  {*}$core_outside -max $top_pixel_budget $top_in_pixel
set_input_delay  {*}$core_outside -min 0                 $top_in_pixel
set_output_delay {*}$core_outside -max $top_pixel_budget $top_out_pixel
set_output_delay {*}$core_outside -min 0                 $top_out_pixel

# ---- Mesh responses, south edge -------------------------------------------

set top_in_mesh  [get_ports {mesh_valid mesh_data*}]
set top_out_mesh [get_ports {mesh_ready}]

set_input_delay  {*}$core_outside -max $top_mesh_budget $top_in_mesh
set_input_delay  {*}$core_outside -min 0                $top_in_mesh
set_output_delay {*}$core_outside -max $top_mesh_budget $top_out_mesh
set_output_delay {*}$core_outside -min 0                $top_out_mesh

# ---- Register port on cfg_clk, south edge ---------------------------------

set top_in_register  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set top_out_register [get_ports {reg_ack reg_rdata*}]

set_input_delay  {*}$config_outside -max 4500 $top_in_register
set_input_delay  {*}$config_outside -min 0    $top_in_register
set_output_delay {*}$config_outside -max 4500 $top_out_register
set_output_delay {*}$config_outside -min 0    $top_out_register

# ---- Scan, south edge -----------------------------------------------------

# Chains 0 to 16 shift on clk. Chain 17 holds the cfg_clk flops and is
# timed on that clock.
set top_in_scan  [list scan_en]
set top_out_scan {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend top_in_scan  "scan_in\[$chain\]"
  lappend top_out_scan "scan_out\[$chain\]"
}
set top_in_scan  [get_ports $top_in_scan]
set top_out_scan [get_ports $top_out_scan]

set_input_delay  {*}$core_outside -max $top_scan_budget $top_in_scan
set_input_delay  {*}$core_outside -min 0                $top_in_scan
set_output_delay {*}$core_outside -max $top_scan_budget $top_out_scan
set_output_delay {*}$core_outside -min 0                $top_out_scan

set_input_delay  {*}$config_outside -max $top_scan_budget [get_ports {scan_in[17]}]
set_input_delay  {*}$config_outside -min 0                [get_ports {scan_in[17]}]
set_output_delay {*}$config_outside -max $top_scan_budget [get_ports {scan_out[17]}]
set_output_delay {*}$config_outside -min 0                [get_ports {scan_out[17]}]

# ---- Resets, south edge ---------------------------------------------------

# In func the core reset is asynchronous and bounded by its maximum delay
# alone, so its delay counts from the clock's edge and not from the
# registers' mean arrival, which the bound would otherwise take in.
if {$top_reset_exceptions} {
  set reset_outside [list -clock clk]
} else {
  set reset_outside $core_outside
}

set_input_delay {*}$reset_outside  -max $top_reset_budget [get_ports rst_n]
set_input_delay {*}$reset_outside  -min 0                 [get_ports rst_n]
set_input_delay {*}$config_outside -max $top_config_reset_budget [get_ports cfg_rst_n]
set_input_delay {*}$config_outside -min 0                 [get_ports cfg_rst_n]

# In func the resets assert asynchronously. They clear the reset synchronizers
# and gate the readies, output valids and the acknowledge at once. Release
# reaches the flops only through the synchronizers.
if {$top_reset_exceptions} {
  # The core reset's paths need a bound on their delay, and no hold or
  # removal check, since its edges come at any time.
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]

  # The configuration reset takes the register port's 4.5 ns outside, so its
  # release is timed as a cfg_clk path into its synchronizer and to the
  # acknowledge. Its assertion comes at any time, so it has no removal check.
  set_false_path -hold -from [get_ports cfg_rst_n] -to [all_registers]
}
