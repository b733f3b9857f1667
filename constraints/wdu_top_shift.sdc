# ===========================================================================
# wdu_top_shift.sdc
# Top constraints in scan shift mode
# ===========================================================================

set top_core_period            10000
set top_scan_en                1

set top_camera_budget          4000
set top_pixel_budget           4000
set top_mesh_budget            4000
set top_scan_budget            4000
set top_reset_budget           4000
set top_config_reset_budget    4000
set top_reset_exceptions       0

source [file join [file dirname [info script]] wdu_top.sdc]
