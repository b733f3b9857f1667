// ===========================================================================
// wdu_slice_control.sv
// Frame start matching of camera and mesh
// ===========================================================================

module wdu_slice_control
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // ---- Pending frame starts -----------------------------------------------
  input  logic                      camera_pending,
  input  logic [FRAME_TAG_BITS-1:0] camera_tag,
  input  logic                      mesh_pending,
  input  logic [FRAME_TAG_BITS-1:0] mesh_tag,
  input  logic                      reader_active,

  // ---- Decisions, one-cycle pulses ----------------------------------------
  output logic                      frame_start,
  output logic                      camera_accept,
  output logic                      camera_drop,
  output logic                      mesh_drop
);

  logic                      synchronized;
  logic [FRAME_TAG_BITS-1:0] distance;
  logic                      ready;
  logic                      match;
  logic                      follow;
  logic [1:0]                hold;

  // The raw ring and the mesh store clear their pending flags at the edge
  // that sees a decision, and the reader turns active at that edge, so two
  // cycles of hold keep one start from being decided twice.
  assign distance = mesh_tag - camera_tag;
  assign ready    = mesh_pending && !reader_active && (hold == 2'd0);
  assign match    = ready && !synchronized && camera_pending;
  assign follow   = ready && synchronized;

  always_ff @(posedge clk) begin
    if (rst) begin
      synchronized  <= 1'b0;
      frame_start   <= 1'b0;
      camera_accept <= 1'b0;
      camera_drop   <= 1'b0;
      mesh_drop     <= 1'b0;
      hold          <= '0;
    end else begin
      frame_start   <= follow || (match && (distance == 2'd0));
      camera_accept <= match && (distance == 2'd0);
      camera_drop   <= match && ((distance == 2'd1) || (distance == 2'd2));
      mesh_drop     <= match && (distance == 2'd3);

      if (match && (distance == 2'd0)) begin
        synchronized <= 1'b1;
      end

      if (follow || match) begin
        hold <= 2'd2;
      end else if (hold != 2'd0) begin
        hold <= hold - 1'b1;
      end
    end
  end

endmodule
