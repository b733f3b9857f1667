// ===========================================================================
// wdu_pkg.sv
// Shared sizes of the warp-demosaic unit
// ===========================================================================

package wdu_pkg;

  // ---- Sizing parameter ---------------------------------------------------
  localparam int WINDOW_COLUMNS = 8;

  // ---- Image and strips ---------------------------------------------------
  localparam int IMAGE_COLUMNS  = 3840;
  localparam int STRIP_COLUMNS  = 960;
  localparam int STRIP_OVERLAP  = 64;
  localparam int RAW_COLUMNS    = 1088;
  localparam int SAMPLE_BITS    = 12;
  localparam int BEAT_SAMPLES   = 4;

  // ---- Raw ring -----------------------------------------------------------
  localparam int WORD_SAMPLES   = 10;
  localparam int RAW_WORDS      = 109;
  localparam int RING_ROWS      = 16;
  localparam int ROW_BANKS      = 4;
  localparam int WORD_BITS      = 128;
  localparam int DATA_BITS      = 120;
  localparam int PARITY_BITS    = 8;
  localparam int RING_ADDR_BITS = 8;
  localparam int ROW_INDEX_BITS = 16;

  // ---- Mesh ---------------------------------------------------------------
  localparam int MESH_PITCH     = 32;
  localparam int MESH_COLUMNS   = 31;
  localparam int MESH_ROW_BITS  = 7;
  localparam int COORD_BITS     = 23;
  localparam int FRACTION_BITS  = 10;
  localparam int POINT_BITS     = 46;
  localparam int MESH_ADDR_BITS = 5;

  // ---- Frame --------------------------------------------------------------
  localparam int FRAME_ROW_BITS = 12;
  localparam int FRAME_TAG_BITS = 2;

  // ---- Output -------------------------------------------------------------
  localparam int CHANNEL_BITS   = 10;
  localparam int RGB_BITS       = 30;
  localparam int OUTPUT_DEPTH   = 16;
  localparam int SLICE_CHAINS   = 4;

endpackage
