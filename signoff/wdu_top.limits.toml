# ----------------------------------------------------------------------------
# wdu_top.limits.toml
# Sign-off limits of the warp-demosaic unit top level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 12000

# ---- Power -----------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

# ---- Routing layers --------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ---- Crossings and asynchronous inputs -------------------------------------

[timing]
max_delay_ns = 1.0

# ---- Core clock ------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---- Configuration clock ---------------------------------------------------

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---- Camera inputs, west edge ----------------------------------------------

[[timing.port]]
name      = ["cam0_*", "cam1_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# ---- Pixel outputs, notch edges --------------------------------------------

[[timing.port]]
name      = ["pix*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

# ---- Mesh responses, south edge --------------------------------------------

[[timing.port]]
name      = ["mesh_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

# ---- Register port on the configuration clock, south edge ------------------

[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---- Every other port in scan shift ----------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- Drivers and loads -----------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ---- Sustained rate --------------------------------------------------------

[[goal]]
figure = "bench_sustained_pixels_per_kcycle"
min    = 750

# ---- Outline at RTL freeze -------------------------------------------------

# Bounding box of the L, 949.320 x 474.660 um, notch 332.262 x 213.840 um
[[goal]]
figure = "die_area_um2"
min    = 450600
max    = 450610
