# ============================================================================
# wdu_top_metal.toml
# Sign-off configuration of the top after its metal-only ECO
# ============================================================================

include = ["signoff/wdu_top.limits.toml", "signoff/wdu_top.sources.toml"]
design  = "design_metal.json"

# ---- Layout ----------------------------------------------------------------

[files]
synth = "build/wdu_top_metal/synth/wdu_top.v"
def   = "build/wdu_top_metal/final/wdu_top.def"
gds   = "build/wdu_top_metal/final/wdu_top.gds"

# ---- Modes -----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdu_top_shift.sdc"]

# ---- Scan ports in functional mode -----------------------------------------

# The chains are idle while scan_en is held low. Their south pins take a
# quarter period outside, since a slice's chain output leaves it about
# 300 ps after its registers' clock and runs 250 um to the south edge.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

# ---- Configuration reset in functional mode --------------------------------

# The configuration reset comes from the register port's host on the south
# edge and closes reg_ack at once, so it takes the register port's budget.
[[timing.port]]
name      = ["cfg_rst_n"]
modes     = ["func"]
input_ns  = [0.0, 4.5]

# ---- Macros ----------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["build/metal/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["build/metal/src/tb/models/fakeram_32x46.sv"]

[[macro]]
name = "wdu_slice"
lef  = "build/wdu_slice_eco/views/wdu_slice.lef"
gds  = "build/wdu_slice_eco/views/wdu_slice.gds"

[macro.lib]
slow    = "build/wdu_slice_eco/views/wdu_slice_slow.lib"
typical = "build/wdu_slice_eco/views/wdu_slice_typical.lib"
fast    = "build/wdu_slice_eco/views/wdu_slice_fast.lib"

# ---- Scan ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The top's flops are swapped for scan flops after the floorplan and stitched by location, and the slices' chains are joined in pairs."

# ---- Crossings -------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "Asynchronous resets, released through the two-flop reset synchronizers."

# In shift the synchronizers are outside the chains and both resets are held released.
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "Both resets are held released while the chains shift, so no reset crosses."

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.link_request", "u_register_port.request_toggle",
          "u_register_port.link_acknowledge", "u_register_port.done_toggle"]
reason = "Link levels and request and done toggles of the register port, each through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.rst_sync_n"]
reason = "The core's synchronized reset reaches the register port as a level, through a two-flop synchronizer on cfg_clk, which tells the port whether the core is running."

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.access_write", "u_register_port.access_address*",
          "u_register_port.access_write_data*", "u_register_file.read_data*"]
reason = "The command is held from before its request toggle until the done toggle returns, and the read data from before the done toggle until the acknowledge."

# ---- Metal-only ECO --------------------------------------------------------

# The start is the routed top of wdu_top_eco, whose DEF is the top's own
# routed DEF. The change may use spare cells and wires only.
[frozen]
start  = "build/wdu_top/final/wdu_top.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "A change after the masks are cut may rewire spare cells of the top and nothing else."

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "metal_cell_changes"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# Every net that the change reroutes is recorded.
[[goal]]
figure = "metal_nets_rerouted"
value  = "nets_rerouted"
