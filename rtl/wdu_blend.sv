// ===========================================================================
// wdu_blend.sv
// Bilinear blend of one channel
// ===========================================================================

module wdu_blend
  import wdu_pkg::*;
(
  input  logic                    clk,

  // ---- Red or blue site of each row and its green neighbour minus it ------
  input  logic [14:0]             upper_site,
  input  logic signed [15:0]      upper_difference,
  input  logic [14:0]             lower_site,
  input  logic signed [15:0]      lower_difference,

  // ---- Weights of the green sites and of the rows -------------------------
  input  logic [5:0]              upper_weight,
  input  logic [5:0]              lower_weight,
  input  logic [5:0]              upper_row_weight,
  input  logic [4:0]              lower_row_weight,

  // ---- Channel, two cycles later ------------------------------------------
  output logic [CHANNEL_BITS-1:0] channel
);

  // =========================================================================
  // Along the row
  // =========================================================================

  // With column weights w and 32 - w, S * (32 - w) + G * w equals
  // 32 * S + w * (G - S), which halves the partial products. The sum is
  // taken modulo 2^20, which holds every row value exactly.
  logic [19:0] upper;
  logic [19:0] lower;

  always_ff @(posedge clk) begin
    upper <= {upper_site, 5'd0} + 20'(upper_difference) * {14'd0, upper_weight};
    lower <= {lower_site, 5'd0} + 20'(lower_difference) * {14'd0, lower_weight};
  end

  // =========================================================================
  // Down the column
  // =========================================================================

  logic [24:0] blend;
  logic [10:0] blend_high;

  assign blend = {5'd0, upper} * {19'd0, upper_row_weight} + {5'd0, lower} * {20'd0, lower_row_weight};

  always_ff @(posedge clk) begin
    blend_high <= blend[24:14];
  end

  // =========================================================================
  // Rounding
  // =========================================================================

  logic [10:0] rounded;

  assign rounded = {1'b0, blend_high[10:1]} + {10'd0, blend_high[0]};
  assign channel = rounded[10] ? 10'd1023 : rounded[9:0];

endmodule
