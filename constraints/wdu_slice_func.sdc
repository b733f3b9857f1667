# ===========================================================================
# wdu_slice_func.sdc
# Slice constraints in functional mode
# ===========================================================================

set slice_period  1000
set slice_budget  500
set slice_scan_en 0

source [file join [file dirname [info script]] wdu_slice.sdc]
