# ----------------------------------------------------------------------------
# wdu_slice.limits.toml
# Sign-off limits of the warp-demosaic slice
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 26000

# ---- Power -----------------------------------------------------------------

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_32x46   = 1.0

# ---- Routing layers --------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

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

# ---- Sustained rate --------------------------------------------------------

[[goal]]
figure = "bench_sustained_pixels_per_kcycle"
min    = 750

# ---- Latency ---------------------------------------------------------------

# Coordinate to RGB without conflicts; the bench prints 'FIGURE
# first_pixel_latency_cycles N' in every run that measures it
[[goal]]
figure = "bench_max_first_pixel_latency_cycles"
max    = 16

# ---- Outline at RTL freeze -------------------------------------------------

# 142.830 x 213.300 um, the die that 52% starting utilization gives
[[goal]]
figure = "die_area_um2"
min    = 30460
max    = 30470
