// ===========================================================================
// wdu_top.sv
// Warp-demosaic unit top level
// ===========================================================================

module wdu_top
  import wdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // ---- Camera 0, west edge ------------------------------------------------
  input  logic         cam0_valid,
  output logic         cam0_ready,
  input  logic [47:0]  cam0_data,
  input  logic         cam0_sof,
  input  logic         cam0_eol,

  // ---- Camera 1, west edge ------------------------------------------------
  input  logic         cam1_valid,
  output logic         cam1_ready,
  input  logic [47:0]  cam1_data,
  input  logic         cam1_sof,
  input  logic         cam1_eol,

  // ---- Pixel outputs, notch edges -----------------------------------------
  output logic         pix0_valid,
  input  logic         pix0_ready,
  output logic [29:0]  pix0_rgb,
  output logic         pix0_sof,
  output logic         pix0_eol,
  output logic         pix1_valid,
  input  logic         pix1_ready,
  output logic [29:0]  pix1_rgb,
  output logic         pix1_sof,
  output logic         pix1_eol,
  output logic         pix2_valid,
  input  logic         pix2_ready,
  output logic [29:0]  pix2_rgb,
  output logic         pix2_sof,
  output logic         pix2_eol,
  output logic         pix3_valid,
  input  logic         pix3_ready,
  output logic [29:0]  pix3_rgb,
  output logic         pix3_sof,
  output logic         pix3_eol,
  output logic         pix4_valid,
  input  logic         pix4_ready,
  output logic [29:0]  pix4_rgb,
  output logic         pix4_sof,
  output logic         pix4_eol,
  output logic         pix5_valid,
  input  logic         pix5_ready,
  output logic [29:0]  pix5_rgb,
  output logic         pix5_sof,
  output logic         pix5_eol,
  output logic         pix6_valid,
  input  logic         pix6_ready,
  output logic [29:0]  pix6_rgb,
  output logic         pix6_sof,
  output logic         pix6_eol,
  output logic         pix7_valid,
  input  logic         pix7_ready,
  output logic [29:0]  pix7_rgb,
  output logic         pix7_sof,
  output logic         pix7_eol,

  // ---- Mesh responses, south edge -----------------------------------------
  input  logic         mesh_valid,
  output logic         mesh_ready,
  input  logic [127:0] mesh_data,

  // ---- Register port, south edge, cfg_clk ---------------------------------
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---- Scan ---------------------------------------------------------------
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

endmodule
