# ===========================================================================
# config.mk
# Slice settings by stage of the flow
# ===========================================================================

# ---- Synthesis ------------------------------------------------------------
export SYNTH_RESETS         = rst_n
export SYNTH_DONT_USE       =

# ---- Floorplan ------------------------------------------------------------
export CORE_UTILIZATION     = 52
export CORE_ASPECT          = 1.5
export CORE_MARGIN          = 1.08

# ---- Macros ---------------------------------------------------------------
export PIN_CHANNEL          = 10.0
export MACRO_HALO           = 1.0
export MACRO_ROW_HALO       = 1.3
export RAW_COLUMN_GAP       = 0.48
export MESH_MACRO_GAP       = 12.0
export TAP_DISTANCE         = 25

# ---- Pins -----------------------------------------------------------------
export PIN_LAYER            = M5

# ---- Power grid -----------------------------------------------------------
export GRID_M5_WIDTH        = 0.12
export GRID_M5_SPACING      = 0.072
export GRID_M5_PITCH        = 5.4
export GRID_M5_OFFSET       = 1.72
export GRID_RAW_M5_PITCH    = 2.7
export GRID_RAW_M5_OFFSET   = 1.35
export GRID_MESH_M5_WIDTH   = 0.216
export GRID_MESH_M5_PITCH   = 1.35
export GRID_MESH_M5_OFFSET  = 0.675
export GRID_M6_WIDTH        = 0.288
export GRID_M6_SPACING      = 0.096
export GRID_M6_PITCH        = 5.4
export GRID_M6_OFFSET       = 0.513
export GRID_EDGE_CELLS      = fakeram_32x46
export GRID_EDGE_GAP        = 0.2
export GRID_EDGE_REACH      = 1.5

# ---- Scan -----------------------------------------------------------------
export SCAN_CHAINS          = 4

# ---- Placement ------------------------------------------------------------
export PLACE_DENSITY        = 0.62
# Seeds 1 and 2 overflowed the global route by one track at the raw
# columns' pin edges once the ports were buffered.
export PLACE_SEED           = 3

# ---- Spare cells ----------------------------------------------------------
export SPARE_PITCH          = 35
export SPARE_REACH          = 10
export SPARE_BIN            = 2
export SPARE_DISTANCE       = 40
export SPARE_GROUPS         = 26
export SPARE_CLOCK          = clk
export SPARE_TIE            = TIELOx1_ASAP7_75t_R
export SPARE_CELLS          = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AND4x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# ---- Routing layers -------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export MIN_CLOCK_LAYER      = M4

# ---- Clock tree -----------------------------------------------------------
export CTS_BUFFER           = BUFx16f_ASAP7_75t_R
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_R
export CTS_WIRE_LAYER       = M5
export CTS_MAX_SKEW         = 25
export CTS_LATENCY_TARGET   = 300
export CTS_LATENCY_RANGE    = 30
# The routed tree of run 033 reached its registers 27.7 ps sooner at SS than
# the tree stage's estimate, which puts every clock wire on M5 (262.0 ps
# extracted against 289.7 ps estimated).
export CTS_ROUTED_OFFSET    = 28
export HOLD_MARGIN          = 10

# ---- Routing --------------------------------------------------------------
# With the spare groups, 15% held back left one or two gcells a track over
# at the inner raw columns' pin faces; the detailed router needs less.
export ROUTE_LAYER_ADJUST   = 0.10
export ROUTE_TIME_LIMIT     = 1200
export ROUTE_SEED           = 0
export ROUTE_OVERFLOW_LIMIT = 0
export ROUTE_SETUP_FLOOR    = -50
export ROUTE_HOLD_FLOOR     = -20
export FILL_CELLS           = FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
