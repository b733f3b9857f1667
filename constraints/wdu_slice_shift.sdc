# ===========================================================================
# wdu_slice_shift.sdc
# Slice constraints in scan shift mode
# ===========================================================================

set slice_period  10000
set slice_budget  4000
set slice_scan_en 1

source [file join [file dirname [info script]] wdu_slice.sdc]
