// ===========================================================================
// wdu_demosaic_site.sv
// Edge-directed RGB of a red or blue site
// ===========================================================================

module wdu_demosaic_site
  import wdu_pkg::*;
(
  input  logic                   clk,

  // ---- Neighbourhood, N(p, q) with p along the row ------------------------
  input  logic [SAMPLE_BITS-1:0] centre,
  input  logic [SAMPLE_BITS-1:0] left_2,
  input  logic [SAMPLE_BITS-1:0] left_1,
  input  logic [SAMPLE_BITS-1:0] right_1,
  input  logic [SAMPLE_BITS-1:0] right_2,
  input  logic [SAMPLE_BITS-1:0] up_2,
  input  logic [SAMPLE_BITS-1:0] up_1,
  input  logic [SAMPLE_BITS-1:0] down_1,
  input  logic [SAMPLE_BITS-1:0] down_2,
  input  logic [SAMPLE_BITS-1:0] up_left,
  input  logic [SAMPLE_BITS-1:0] up_right,
  input  logic [SAMPLE_BITS-1:0] down_left,
  input  logic [SAMPLE_BITS-1:0] down_right,
  input  logic                   blue_site,

  // ---- Green site beside it, two cycles later -----------------------------
  input  logic [14:0]            reference_red,
  input  logic [14:0]            reference_green,
  input  logic [14:0]            reference_blue,

  // ---- Site values at scale 8 and reference minus site, three cycles later
  output logic [14:0]            red,
  output logic [14:0]            green,
  output logic [14:0]            blue,
  output logic signed [15:0]     red_difference,
  output logic signed [15:0]     green_difference,
  output logic signed [15:0]     blue_difference
);

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  function automatic sample_t distance(input sample_t a, input sample_t b);
    return (a > b) ? (a - b) : (b - a);
  endfunction

  function automatic logic signed [13:0] curvature(input sample_t middle, input sample_t a, input sample_t b);
    return $signed({1'b0, middle, 1'b0}) - $signed({2'b00, a}) - $signed({2'b00, b});
  endfunction

  function automatic logic [14:0] limit(input logic signed [16:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > 17'sd32760) begin
      return 15'd32760;
    end else begin
      return value[14:0];
    end
  endfunction

  // =========================================================================
  // Stage 1: differences and sums
  // =========================================================================

  sample_t            centre_1;
  logic [12:0]        sum_h_1;
  logic [12:0]        sum_v_1;
  sample_t            step_h_1;
  sample_t            step_v_1;
  logic signed [13:0] bend_h_1;
  logic signed [13:0] bend_v_1;
  logic [12:0]        falling_1;
  logic [12:0]        rising_1;
  sample_t            falling_step_1;
  sample_t            rising_step_1;
  logic               blue_1;

  always_ff @(posedge clk) begin
    centre_1       <= centre;
    sum_h_1        <= {1'b0, left_1} + {1'b0, right_1};
    sum_v_1        <= {1'b0, up_1} + {1'b0, down_1};
    step_h_1       <= distance(left_1, right_1);
    step_v_1       <= distance(up_1, down_1);
    bend_h_1       <= curvature(centre, left_2, right_2);
    bend_v_1       <= curvature(centre, up_2, down_2);
    falling_1      <= {1'b0, up_left} + {1'b0, down_right};
    rising_1       <= {1'b0, up_right} + {1'b0, down_left};
    falling_step_1 <= distance(up_left, down_right);
    rising_step_1  <= distance(up_right, down_left);
    blue_1         <= blue_site;
  end

  // =========================================================================
  // Stage 2: gradients and candidates
  // =========================================================================

  logic [13:0]        bend_h_size;
  logic [13:0]        bend_v_size;
  logic signed [15:0] green_h;
  logic signed [15:0] green_v;

  assign bend_h_size = (bend_h_1 < 0) ? 14'(-bend_h_1) : 14'(bend_h_1);
  assign bend_v_size = (bend_v_1 < 0) ? 14'(-bend_v_1) : 14'(bend_v_1);
  assign green_h     = $signed({2'b00, sum_h_1, 1'b0}) + 16'(bend_h_1);
  assign green_v     = $signed({2'b00, sum_v_1, 1'b0}) + 16'(bend_v_1);

  sample_t     centre_2;
  logic [13:0] gradient_h_2;
  logic [13:0] gradient_v_2;
  logic [14:0] green_h_2;
  logic [14:0] green_v_2;
  logic [14:0] green_hv_2;
  logic [14:0] diagonal_2;
  logic        blue_2;

  always_ff @(posedge clk) begin
    centre_2     <= centre_1;
    gradient_h_2 <= {2'b00, step_h_1} + bend_h_size;
    gradient_v_2 <= {2'b00, step_v_1} + bend_v_size;
    green_h_2    <= limit({green_h, 1'b0});
    green_v_2    <= limit({green_v, 1'b0});
    green_hv_2   <= limit(17'(green_h) + 17'(green_v));
    blue_2       <= blue_1;

    if (falling_step_1 < rising_step_1) begin
      diagonal_2 <= {falling_1, 2'b00};
    end else if (rising_step_1 < falling_step_1) begin
      diagonal_2 <= {rising_1, 2'b00};
    end else begin
      diagonal_2 <= 15'({1'b0, falling_1} + {1'b0, rising_1}) << 1;
    end
  end

  // =========================================================================
  // Stage 3: direction and colour
  // =========================================================================

  logic [14:0] own;
  logic [14:0] red_value;
  logic [14:0] green_value;
  logic [14:0] blue_value;

  assign own        = {centre_2, 3'b000};
  assign red_value  = blue_2 ? diagonal_2 : own;
  assign blue_value = blue_2 ? own : diagonal_2;

  always_comb begin
    if (gradient_h_2 < gradient_v_2) begin
      green_value = green_h_2;
    end else if (gradient_v_2 < gradient_h_2) begin
      green_value = green_v_2;
    end else begin
      green_value = green_hv_2;
    end
  end

  always_ff @(posedge clk) begin
    red              <= red_value;
    green            <= green_value;
    blue             <= blue_value;
    red_difference   <= $signed({1'b0, reference_red}) - $signed({1'b0, red_value});
    green_difference <= $signed({1'b0, reference_green}) - $signed({1'b0, green_value});
    blue_difference  <= $signed({1'b0, reference_blue}) - $signed({1'b0, blue_value});
  end

endmodule
