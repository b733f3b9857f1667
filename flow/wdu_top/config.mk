# ===========================================================================
# config.mk
# Top settings by stage
# ===========================================================================

# ---- Synthesis ------------------------------------------------------------
export SYNTH_RESETS         = rst_n cfg_rst_n
export SYNTH_BLACKBOXES     = wdu_slice
export SYNTH_DONT_USE       =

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
export PIXEL_PIN_TRACKS     = 4
export NOTCH_PIN_OFFSET     = 3.0

# ---- Power grid -----------------------------------------------------------
export GRID_M5_WIDTH        = 0.12
export GRID_M5_SPACING      = 0.072
export GRID_M5_PITCH        = 5.4
export GRID_M5_OFFSET       = 0.3
export GRID_M8_WIDTH        = 1.6
export GRID_M8_SPACING      = 1.2
export GRID_M8_PITCH        = 10.8
export GRID_M8_OFFSET       = 2.0
export GRID_M9_WIDTH        = 1.6
export GRID_M9_SPACING      = 1.2
export GRID_M9_PITCH        = 10.8
export GRID_M9_OFFSET       = 2.0
export GRID_UPPER_CUT_PITCH = 0.114

# ---- Regions --------------------------------------------------------------
export PIXEL_REGION_LENGTH  = 60.0
export PIXEL_REGION_DEPTH   = 16.0
export SOUTH_EAST_HEIGHT    = 60.0

# ---- Placement ------------------------------------------------------------
export PLACE_DENSITY        = 0.60
export PLACE_SEED           = 1

# ---- Routing layers -------------------------------------------------------
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export MIN_CLOCK_LAYER      = M4
