# ===========================================================================
# wdu_top_func.sdc
# Top constraints in functional mode
# ===========================================================================

set top_core_period            1000
set top_scan_en                0

set top_camera_budget          450
set top_pixel_budget           400
set top_mesh_budget            550
set top_scan_budget            250
set top_reset_budget           0
set top_config_reset_budget    4500
set top_reset_exceptions       1

source [file join [file dirname [info script]] wdu_top.sdc]
