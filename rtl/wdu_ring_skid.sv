// ===========================================================================
// wdu_ring_skid.sv
// Skid buffer with a registered ready
// ===========================================================================

module wdu_ring_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             main_free;

  assign in_ready  = !spare_valid;
  assign main_free = out_ready || !out_valid;

  // ---- Valid flags ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  // ---- Data -----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!main_free && !spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
