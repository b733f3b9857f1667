# ============================================================================
# wdu_slice_eco.toml
# Sign-off configuration of the slice after the address parity ECO
# ============================================================================

include = "signoff/wdu_slice.limits.toml"
design  = "designs/wdu_slice_eco.json"

# ---- Layout ----------------------------------------------------------------

[files]
synth = "build/wdu_slice_eco/synth/wdu_slice.v"
def   = "build/wdu_slice_eco/final/wdu_slice.def"
gds   = "build/wdu_slice_eco/final/wdu_slice.gds"

# ---- Frozen layout ---------------------------------------------------------

# The ECO starts from the signed-off layout and moves no start cell. The
# 40 read address registers of section 17.3 are new sinks of the clock tree,
# on the leaf nets of their neighbours.
[frozen]
start  = "build/wdu_slice/final/wdu_slice.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_raw_ring.u_bank_scheduler.read_slot*",
  "u_raw_ring.u_bank_scheduler.read_even_word*",
  "u_raw_ring.u_bank_scheduler.read_odd_word*",
  "u_raw_ring.u_window_assembler.u_cache.capture_slot*",
  "u_raw_ring.u_window_assembler.u_cache.capture_even_word*",
  "u_raw_ring.u_window_assembler.u_cache.capture_odd_word*",
]
reason = "The read address registers were removed by synthesis while the parity ignored the address, and the fold needs them back as clocked flops."

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wdu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdu_slice_shift.sdc"]

# ---- Port budgets ----------------------------------------------------------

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
model = ["build/eco/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["build/eco/src/tb/models/fakeram_32x46.sv"]

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched by location after global placement."

# ---- Changed share ---------------------------------------------------------

# Section 17.7 allows 3% of the slice's 30,090 placed cells (sign-off of
# run 012) to change.
[[goal]]
figure = "eco_changed_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 30090"
max    = 3.0
