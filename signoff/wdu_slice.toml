# ============================================================================
# wdu_slice.toml
# Sign-off configuration of the warp-demosaic slice
# ============================================================================

include = "signoff/wdu_slice.limits.toml"
design  = "designs/wdu_slice.json"

# ---- Layout ----------------------------------------------------------------

[files]
synth = "build/wdu_slice/synth/wdu_slice.v"
def   = "build/wdu_slice/final/wdu_slice.def"
gds   = "build/wdu_slice/final/wdu_slice.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wdu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdu_slice_shift.sdc"]

# ---- Port budgets ----------------------------------------------------------

# Every slice port is registered inside, and each boundary path leaves the
# top's wire half a period.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after global placement."
