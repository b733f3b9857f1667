// ===========================================================================
// wdu_raw_ring.sv
// Raw ring: packer, bank scheduler, macros and window
// ===========================================================================

module wdu_raw_ring
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // ---- Straps and configuration, registered by the slice ------------------
  input  logic [1:0]                strip,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,

  // ---- Raw beats, slice port, registered here -----------------------------
  input  logic                      raw_valid,
  output logic                      raw_ready,
  input  logic [47:0]               raw_data,
  input  logic                      raw_sof,
  input  logic                      raw_eol,
  input  logic [1:0]                raw_frame,

  // ---- Frame synchronization with the slice control -----------------------
  output logic                      camera_start_pending,
  output logic [1:0]                camera_start_tag,
  input  logic                      camera_start_accept,
  input  logic                      camera_start_drop,

  // ---- Positions from the mesh interpolator -------------------------------
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [COORD_BITS-1:0]     req_x,
  input  logic [COORD_BITS-1:0]     req_y,
  input  logic                      req_row_first,
  input  logic                      req_row_last,
  input  logic                      req_frame_first,
  input  logic                      req_frame_last,
  input  logic                      req_range_error,
  input  logic [FRAME_ROW_BITS-1:0] req_cap,
  input  logic [FRAME_ROW_BITS-1:0] req_wait_row,

  // ---- Output credit ------------------------------------------------------
  input  logic                      pixel_taken,

  // ---- Window to the demosaic ---------------------------------------------
  output logic                      win_valid,
  output logic [35:0][11:0]         win_sample,
  output logic [4:0]                win_fx,
  output logic [4:0]                win_fy,
  output logic                      win_x_odd,
  output logic                      win_y_odd,
  output logic                      win_row_last,
  output logic                      win_frame_first,
  output logic                      win_frame_last,
  output logic                      win_range_error,

  // ---- Status events ------------------------------------------------------
  output logic                      parity_error
);

endmodule
