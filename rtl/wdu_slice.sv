// ===========================================================================
// wdu_slice.sv
// Warp-demosaic slice
// ===========================================================================

module wdu_slice
  import wdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- Raw beats ----------------------------------------------------------
  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [47:0] raw_data,
  input  logic        raw_sof,
  input  logic        raw_eol,
  input  logic [1:0]  raw_frame,

  // ---- Mesh points --------------------------------------------------------
  input  logic        mesh_valid,
  output logic        mesh_ready,
  input  logic [59:0] mesh_data,

  // ---- Pixels -------------------------------------------------------------
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_rgb,
  output logic        pix_sof,
  output logic        pix_eol,

  // ---- Straps and control -------------------------------------------------
  input  logic [1:0]  ctl_strip,
  input  logic [11:0] ctl_frame_rows,
  input  logic        ctl_abort,

  // ---- Status -------------------------------------------------------------
  output logic        sts_parity_error,
  output logic        sts_range_error,
  output logic        sts_row_done,
  output logic        sts_frame_done,
  output logic        sts_busy,

  // ---- Scan ---------------------------------------------------------------
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
