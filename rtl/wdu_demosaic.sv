// ===========================================================================
// wdu_demosaic.sv
// Four-site demosaic and bilinear blend
// ===========================================================================

module wdu_demosaic
  import wdu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // ---- Window from the raw ring -------------------------------------------
  input  logic                         win_valid,
  input  logic [35:0][SAMPLE_BITS-1:0] win_sample,
  input  logic [4:0]                   win_fx,
  input  logic [4:0]                   win_fy,
  input  logic                         win_x_odd,
  input  logic                         win_y_odd,
  input  logic                         win_row_last,
  input  logic                         win_frame_first,
  input  logic                         win_frame_last,

  // ---- Pixel, rounded from the last stage ---------------------------------
  output logic                         pixel_valid,
  output logic [RGB_BITS-1:0]          pixel_rgb,
  output logic                         pixel_sof,
  output logic                         pixel_eol,
  output logic                         pixel_last,
  output logic                         busy
);

  localparam int STAGES = 5;

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  function automatic sample_t at(input int row, input int column);
    return win_sample[6 * row + column];
  endfunction

  // =========================================================================
  // Site placement
  // =========================================================================

  // Of the four sites around the sample, the red and the blue one lie on one
  // diagonal and the two green ones on the other. Only the red and blue
  // sites take the edge-directed path (edge sites here). The edge site of
  // row 0 is at column offset "shift", that of row 1 at the other offset,
  // and the green sites fill the remaining places.
  logic shift;
  logic blue_first;

  assign shift      = win_x_odd ^ win_y_odd;
  assign blue_first = win_y_odd;

  // =========================================================================
  // Red and blue sites
  // =========================================================================

  logic [1:0][14:0]        edge_red;
  logic [1:0][14:0]        edge_green;
  logic [1:0][14:0]        edge_blue;
  logic [1:0][15:0]        edge_red_difference;
  logic [1:0][15:0]        edge_green_difference;
  logic [1:0][15:0]        edge_blue_difference;
  logic [1:0][14:0]        plain_red;
  logic [1:0][14:0]        plain_green;
  logic [1:0][14:0]        plain_blue;

  for (genvar site = 0; site < 2; site++) begin : g_edge
    localparam int ROW = 2 + site;

    logic column_one;

    assign column_one = (site == 0) ? shift : !shift;

    wdu_demosaic_site u_site (
      .clk              (clk),
      .centre           (column_one ? at(ROW, 3)     : at(ROW, 2)),
      .left_2           (column_one ? at(ROW, 1)     : at(ROW, 0)),
      .left_1           (column_one ? at(ROW, 2)     : at(ROW, 1)),
      .right_1          (column_one ? at(ROW, 4)     : at(ROW, 3)),
      .right_2          (column_one ? at(ROW, 5)     : at(ROW, 4)),
      .up_2             (column_one ? at(ROW - 2, 3) : at(ROW - 2, 2)),
      .up_1             (column_one ? at(ROW - 1, 3) : at(ROW - 1, 2)),
      .down_1           (column_one ? at(ROW + 1, 3) : at(ROW + 1, 2)),
      .down_2           (column_one ? at(ROW + 2, 3) : at(ROW + 2, 2)),
      .up_left          (column_one ? at(ROW - 1, 2) : at(ROW - 1, 1)),
      .up_right         (column_one ? at(ROW - 1, 4) : at(ROW - 1, 3)),
      .down_left        (column_one ? at(ROW + 1, 2) : at(ROW + 1, 1)),
      .down_right       (column_one ? at(ROW + 1, 4) : at(ROW + 1, 3)),
      .blue_site        ((site == 0) ? blue_first : !blue_first),
      .reference_red    (plain_red[site]),
      .reference_green  (plain_green[site]),
      .reference_blue   (plain_blue[site]),
      .red              (edge_red[site]),
      .green            (edge_green[site]),
      .blue             (edge_blue[site]),
      .red_difference   (edge_red_difference[site]),
      .green_difference (edge_green_difference[site]),
      .blue_difference  (edge_blue_difference[site])
    );
  end

  // =========================================================================
  // Green sites
  // =========================================================================

  // A green site's values are ready a cycle ahead of the red or blue site
  // beside it, which subtracts them.
  for (genvar site = 0; site < 2; site++) begin : g_green
    localparam int ROW = 2 + site;

    logic        column_one;
    logic        red_row;
    sample_t     centre_1;
    logic [12:0] sum_h_1;
    logic [12:0] sum_v_1;
    logic        red_row_1;

    assign column_one = (site == 0) ? !shift : shift;
    assign red_row    = (site == 0) ? !win_y_odd : win_y_odd;

    always_ff @(posedge clk) begin
      if (column_one) begin
        centre_1 <= at(ROW, 3);
        sum_h_1  <= {1'b0, at(ROW, 2)} + {1'b0, at(ROW, 4)};
        sum_v_1  <= {1'b0, at(ROW - 1, 3)} + {1'b0, at(ROW + 1, 3)};
      end else begin
        centre_1 <= at(ROW, 2);
        sum_h_1  <= {1'b0, at(ROW, 1)} + {1'b0, at(ROW, 3)};
        sum_v_1  <= {1'b0, at(ROW - 1, 2)} + {1'b0, at(ROW + 1, 2)};
      end
      red_row_1 <= red_row;

      plain_green[site] <= {centre_1, 3'b000};
      plain_red[site]   <= red_row_1 ? {sum_h_1, 2'b00} : {sum_v_1, 2'b00};
      plain_blue[site]  <= red_row_1 ? {sum_v_1, 2'b00} : {sum_h_1, 2'b00};
    end
  end

  // =========================================================================
  // Weights and flags
  // =========================================================================

  // The green site of row 0 stands in the column of the edge site of row 1
  // and the other way round, so the two green sites take opposite weights.
  logic [5:0] upper_green_weight;

  assign upper_green_weight = shift ? (6'd32 - {1'b0, win_fx}) : {1'b0, win_fx};

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] sof;
  logic [STAGES-1:0] eol;
  logic [STAGES-1:0] last;
  logic [2:0][5:0]   weight_upper_green;
  logic [2:0][5:0]   weight_lower_green;
  logic [3:0][5:0]   weight_upper_row;
  logic [3:0][4:0]   weight_lower_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], win_valid};
    end
  end

  always_ff @(posedge clk) begin
    sof                <= {sof[STAGES-2:0], win_frame_first};
    eol                <= {eol[STAGES-2:0], win_row_last};
    last               <= {last[STAGES-2:0], win_frame_last};
    weight_upper_green <= {weight_upper_green[1:0], upper_green_weight};
    weight_lower_green <= {weight_lower_green[1:0], 6'd32 - upper_green_weight};
    weight_upper_row   <= {weight_upper_row[2:0], 6'd32 - {1'b0, win_fy}};
    weight_lower_row   <= {weight_lower_row[2:0], win_fy};
  end

  // =========================================================================
  // Blend
  // =========================================================================

  logic [CHANNEL_BITS-1:0] channel_red;
  logic [CHANNEL_BITS-1:0] channel_green;
  logic [CHANNEL_BITS-1:0] channel_blue;

  wdu_blend u_blend_red (
    .clk              (clk),
    .upper_site       (edge_red[0]),
    .upper_difference (edge_red_difference[0]),
    .lower_site       (edge_red[1]),
    .lower_difference (edge_red_difference[1]),
    .upper_weight     (weight_upper_green[2]),
    .lower_weight     (weight_lower_green[2]),
    .upper_row_weight (weight_upper_row[3]),
    .lower_row_weight (weight_lower_row[3]),
    .channel          (channel_red)
  );

  wdu_blend u_blend_green (
    .clk              (clk),
    .upper_site       (edge_green[0]),
    .upper_difference (edge_green_difference[0]),
    .lower_site       (edge_green[1]),
    .lower_difference (edge_green_difference[1]),
    .upper_weight     (weight_upper_green[2]),
    .lower_weight     (weight_lower_green[2]),
    .upper_row_weight (weight_upper_row[3]),
    .lower_row_weight (weight_lower_row[3]),
    .channel          (channel_green)
  );

  wdu_blend u_blend_blue (
    .clk              (clk),
    .upper_site       (edge_blue[0]),
    .upper_difference (edge_blue_difference[0]),
    .lower_site       (edge_blue[1]),
    .lower_difference (edge_blue_difference[1]),
    .upper_weight     (weight_upper_green[2]),
    .lower_weight     (weight_lower_green[2]),
    .upper_row_weight (weight_upper_row[3]),
    .lower_row_weight (weight_lower_row[3]),
    .channel          (channel_blue)
  );

  assign pixel_valid = valid[STAGES-1];
  assign pixel_rgb   = {channel_red, channel_green, channel_blue};
  assign pixel_sof   = sof[STAGES-1];
  assign pixel_eol   = eol[STAGES-1];
  assign pixel_last  = last[STAGES-1];
  assign busy        = |valid;

endmodule
