# ===========================================================================
# config.mk
# Top settings by stage
# ===========================================================================

# ---- Synthesis ------------------------------------------------------------
export SYNTH_RESETS         = rst_n cfg_rst_n
export SYNTH_BLACKBOXES     = wdu_slice
export SYNTH_DONT_USE       =

# ---- Hardened blocks -------------------------------------------------------
export BLOCK_NAMES          = wdu_slice
export BLOCK_VIEWS          = build/wdu_slice/views

# ---- Floorplan ------------------------------------------------------------
export ROW_CHANNEL          = 12.0
export COLUMN_CHANNEL       = 12.0
export PIXEL_MARGIN         = 18.0
export WEST_MARGIN          = 4.32
export CORE_MARGIN          = 1.08
export NOTCH_WIDTH_PCT      = 35
export NOTCH_HEIGHT_PCT     = 45
export SLICE_HALO           = 1.08
export TAP_DISTANCE         = 25

# ---- Pins -----------------------------------------------------------------
export EDGE_PIN_LAYER       = M6
export SOUTH_PIN_LAYER      = M7
export CAMERA_PIN_SPAN      = 24.0
export PIXEL_PIN_TRACKS     = 2
export NOTCH_PIN_OFFSET     = 0.6
export NOTCH_PIN_INSET      = 0.128

# ---- Power grid -----------------------------------------------------------
export GRID_M5_WIDTH        = 0.12
export GRID_M5_SPACING      = 0.072
export GRID_M5_PITCH        = 5.4
export GRID_M5_OFFSET       = 0.3
export GRID_M7_WIDTH        = 0.6
export GRID_M7_SPACING      = 0.4
export GRID_M8_WIDTH        = 1.62
export GRID_M9_WIDTH        = 1.62
export GRID_M9_SPACING      = 1.6
export GRID_M9_SHIFT        = -0.26
export GRID_M9_PITCH        = 6.4
export SLICE_PIN_PITCH      = 5.4
export GRID_UPPER_CUT_PITCH = 0.114
export GRID_STACK_CUTS      = 5
export GRID_DONT_USE_VIAS   = .*widePWR.*

# ---- Regions --------------------------------------------------------------
export PIXEL_REGION_LENGTH  = 60.0
export PIXEL_REGION_DEPTH   = 8.0
export LANE_ZONE_WIDTH      = 60.0
export LANE_ZONE_HEIGHT     = 4.32

# ---- Placement ------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export PLACE_SEED           = 1
export SIGNAL_WIRE_LAYER    = M5

# ---- Spare cells ----------------------------------------------------------
export SPARE_PITCH          = 100
export SPARE_REACH          = 10
export SPARE_BIN            = 2
export SPARE_DISTANCE       = 90
export SPARE_GROUPS         = 32
export SPARE_CLOCK          = clk
export SPARE_TIE            = TIELOx1_ASAP7_75t_R
export SPARE_CELLS          = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx4f_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AND4x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R

# ---- Routing layers -------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLOCK_LAYER      = M4

# ---- Clock tree -----------------------------------------------------------
export CTS_BUFFER           = BUFx16f_ASAP7_75t_R
export CTS_ROOT_BUFFER      = BUFx24_ASAP7_75t_R
export CTS_WIRE_LAYER       = M5
export CTS_MAX_SKEW         = 25
export CTS_SLICE_INSERTION  = 300
export CTS_SLICE_TOLERANCE  = 10
export HOLD_MARGIN          = 20

# ---- Routing --------------------------------------------------------------
export ROUTE_LAYER_ADJUST   = 0.10
export ROUTE_TIME_LIMIT     = 1800
export ROUTE_SEED           = 0
# The first routed top is taken to GDS with its misses, so that every class
# of violation shows at sign-off.
export ROUTE_OVERFLOW_LIMIT = 20
export ROUTE_SETUP_FLOOR    = -300
# Sign-off's extracted wires took up to 20 ps from the routed top's setup.
export ROUTE_SETUP_MARGIN   = 20
export HOLD_SETUP_MARGIN    = 20
export ROUTE_HOLD_FLOOR     = -50

# ---- Setup repair on extracted wires ---------------------------------------
export TIMING_SETUP_MARGIN  = 10
export FILL_CELLS           = FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
export DECAP_CELLS          = DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_SL

# ---- Scan -----------------------------------------------------------------
export SCAN_ENABLE_PORT     = scan_en
export SCAN_PAIR_SHARE      = 19
# Percent of each slew and capacitance limit that the routed nets keep in
# hand, the scan enable tree with its case lifted
export ROUTE_LIMIT_MARGIN   = 10
