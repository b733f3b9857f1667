// ===========================================================================
// wdu_pixel_stage.sv
// Elastic pixel stage at the notch pins
// ===========================================================================

module wdu_pixel_stage
  import wdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ---- From the slice -----------------------------------------------------
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [RGB_BITS-1:0] in_rgb,
  input  logic                in_sof,
  input  logic                in_eol,

  // ---- To the pins --------------------------------------------------------
  output logic                out_valid,
  input  logic                out_ready,
  output logic [RGB_BITS-1:0] out_rgb,
  output logic                out_sof,
  output logic                out_eol
);

  wdu_top_elastic #(
    .WIDTH (RGB_BITS + 2)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_sof, in_eol, in_rgb}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_sof, out_eol, out_rgb})
  );

endmodule
