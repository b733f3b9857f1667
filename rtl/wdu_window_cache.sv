// ===========================================================================
// wdu_window_cache.sv
// Read capture, parity check, window cache and select
// ===========================================================================

module wdu_window_cache
  import wdu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // ---- Issued pixel ---------------------------------------------------------
  input  logic                                     pixel_valid,
  input  logic                                     pixel_gather,
  input  logic [5:0]                               pixel_offset,
  input  logic [2:0]                               pixel_edge,
  input  logic                                     pixel_word_odd,
  input  logic [5:0][1:0]                          pixel_row_bank,
  input  logic [4:0]                               pixel_fx,
  input  logic [4:0]                               pixel_fy,
  input  logic                                     pixel_x_odd,
  input  logic                                     pixel_y_odd,
  input  logic                                     pixel_row_last,
  input  logic                                     pixel_frame_first,
  input  logic                                     pixel_frame_last,
  input  logic                                     pixel_range_error,

  // ---- Read words and their addresses ---------------------------------------
  input  logic [ROW_BANKS-1:0][1:0][WORD_BITS-1:0] read_data,
  input  logic [ROW_BANKS-1:0]                     read_valid,
  input  logic [ROW_BANKS-1:0][1:0]                read_slot,
  input  logic [5:0]                               read_even_word,
  input  logic [5:0]                               read_odd_word,

  // ---- Window ---------------------------------------------------------------
  output logic                                     win_valid,
  output logic [35:0][11:0]                        win_sample,
  output logic [4:0]                               win_fx,
  output logic [4:0]                               win_fy,
  output logic                                     win_x_odd,
  output logic                                     win_y_odd,
  output logic                                     win_row_last,
  output logic                                     win_frame_first,
  output logic                                     win_frame_last,
  output logic                                     win_range_error,

  output logic                                     parity_error
);

  localparam int SLOT_BITS    = $clog2(WINDOW_COLUMNS);
  localparam int PENDING_BITS = 8;

  typedef logic [WINDOW_COLUMNS-1:0][SAMPLE_BITS-1:0] cache_row_t;

  // Cache slot of a column counted from the even word of the pair, which
  // lies from -10 to 24
  function automatic logic [SLOT_BITS-1:0] slot_of(logic signed [5:0] column);
    logic signed [6:0] position;
    position = 7'(column);
    for (int i = 0; i < 2; i++) begin
      if (position < 0) begin
        position = position + 7'(WINDOW_COLUMNS);
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (position >= 7'(WINDOW_COLUMNS)) begin
        position = position - 7'(WINDOW_COLUMNS);
      end
    end
    return SLOT_BITS'(position);
  endfunction

  // ---- Pixel pipeline -------------------------------------------------------
  logic                      stage2_valid;
  logic                      stage2_gather;
  logic [5:0]                stage2_offset;
  logic [2:0]                stage2_edge;
  logic                      stage2_word_odd;
  logic [5:0][1:0]           stage2_row_bank;
  logic [15:0]               stage2_flags;
  logic                      stage3_valid;
  logic                      stage3_gather;
  logic [5:0]                stage3_offset;
  logic [2:0]                stage3_edge;
  logic                      stage3_word_odd;
  logic [5:0][1:0]           stage3_row_bank;
  logic [15:0]               stage3_flags;
  logic                      stage4_valid;
  logic                      stage4_gather;
  logic [5:0]                stage4_offset;
  logic [2:0]                stage4_edge;
  logic                      stage4_word_odd;
  logic [1:0][1:0]           stage4_row_bank;
  logic [15:0]               stage4_flags;
  logic                      stage5_valid;
  logic [5:0][SLOT_BITS-1:0] stage5_slot;
  logic [15:0]               stage5_flags;
  logic [5:0][SLOT_BITS-1:0] next_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid  <= 1'b0;
      stage2_gather <= 1'b0;
      stage3_valid  <= 1'b0;
      stage3_gather <= 1'b0;
      stage4_valid  <= 1'b0;
      stage4_gather <= 1'b0;
      stage5_valid  <= 1'b0;
    end else begin
      stage2_valid  <= pixel_valid;
      stage2_gather <= pixel_valid && pixel_gather;
      stage3_valid  <= stage2_valid;
      stage3_gather <= stage2_gather;
      stage4_valid  <= stage3_valid;
      stage4_gather <= stage3_gather;
      stage5_valid  <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_offset      <= pixel_offset;
    stage2_edge        <= pixel_edge;
    stage2_word_odd    <= pixel_word_odd;
    stage2_row_bank    <= pixel_row_bank;
    stage2_flags       <= {pixel_fx, pixel_fy, pixel_x_odd, pixel_y_odd, pixel_row_last,
                           pixel_frame_first, pixel_frame_last, pixel_range_error};
    stage3_offset      <= stage2_offset;
    stage3_edge        <= stage2_edge;
    stage3_word_odd    <= stage2_word_odd;
    stage3_row_bank    <= stage2_row_bank;
    stage3_flags       <= stage2_flags;
    stage4_offset      <= stage3_offset;
    stage4_edge        <= stage3_edge;
    stage4_word_odd    <= stage3_word_odd;
    stage4_row_bank    <= stage3_row_bank[5:4];
    stage4_flags       <= stage3_flags;
    stage5_slot        <= next_slot;
    stage5_flags       <= stage4_flags;
  end

  // ---- Cache slots of the window columns ------------------------------------
  logic [5:0][2:0] column_step;

  // Reflection at the image edges, as offsets from the lowest column
  always_comb begin
    case (stage4_edge)
      3'd1:    column_step = {3'd3, 3'd2, 3'd1, 3'd0, 3'd1, 3'd2};
      3'd2:    column_step = {3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd1};
      3'd3:    column_step = {3'd3, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      3'd4:    column_step = {3'd1, 3'd2, 3'd3, 3'd2, 3'd1, 3'd0};
      3'd5:    column_step = {3'd0, 3'd1, 3'd2, 3'd3, 3'd2, 3'd1};
      default: column_step = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    endcase
  end

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      next_slot[c] = slot_of(stage4_offset + 6'(column_step[c]));
    end
  end

  // ---- Capture registers ----------------------------------------------------
  logic [ROW_BANKS-1:0][1:0][WORD_BITS-1:0] capture;
  logic [ROW_BANKS-1:0]                     capture_valid;
  logic [ROW_BANKS-1:0][1:0]                capture_slot;
  logic [5:0]                               capture_even_word;
  logic [5:0]                               capture_odd_word;

  always_ff @(posedge clk) begin
    capture <= read_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot      <= read_slot;
    capture_even_word <= read_even_word;
    capture_odd_word  <= read_odd_word;
  end

  // ---- Parity check ---------------------------------------------------------
  logic [ROW_BANKS-1:0][1:0][PARITY_BITS-1:0] check_parity;
  logic [2*ROW_BANKS-1:0]                     word_bad;
  logic [2*ROW_BANKS-1:0]                     word_bad_held;

  for (genvar b = 0; b < ROW_BANKS; b++) begin : g_check_bank
    for (genvar e = 0; e < 2; e++) begin : g_check_macro
      wdu_parity u_check (
        .data   (capture[b][e][DATA_BITS-1:0]),
        .slot   (capture_slot[b]),
        .bank   (2'(b)),
        .word   ({(e == 0) ? capture_even_word : capture_odd_word, 1'(e)}),
        .parity (check_parity[b][e])
      );

      assign word_bad[2*b+e] = capture_valid[b]
                               && (check_parity[b][e] != capture[b][e][WORD_BITS-1:DATA_BITS]);
    end
  end

  // Up to eight words can fail in one cycle, so the failures are counted and
  // sent as consecutive one-cycle events. At most 255 events wait, and a
  // longer burst loses the excess.
  logic [PENDING_BITS-1:0] pending_errors;
  logic [PENDING_BITS:0]   error_total;

  always_comb begin
    error_total = (PENDING_BITS+1)'(pending_errors);
    for (int i = 0; i < 2 * ROW_BANKS; i++) begin
      error_total = error_total + (PENDING_BITS+1)'(word_bad_held[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_bad_held  <= '0;
      pending_errors <= '0;
      parity_error   <= 1'b0;
    end else begin
      word_bad_held <= word_bad;
      parity_error  <= (error_total != '0);
      if (error_total > (PENDING_BITS+1)'({PENDING_BITS{1'b1}})) begin
        pending_errors <= {PENDING_BITS{1'b1}};
      end else if (error_total != '0) begin
        pending_errors <= PENDING_BITS'(error_total - 1'b1);
      end
    end
  end

  // ---- Extraction -----------------------------------------------------------
  logic [3:0][1:0]                                           lane_bank;
  logic                                                      lane_word_odd;
  logic signed [5:0]                                         lane_start;
  logic [WORD_SAMPLES-1:0]                                   even_cached;
  logic [WORD_SAMPLES-1:0]                                   odd_cached;
  logic [WINDOW_COLUMNS-1:0][WORD_SAMPLES-1:0]               take_even;
  logic [WINDOW_COLUMNS-1:0][WORD_SAMPLES-1:0]               take_odd;
  logic [ROW_BANKS-1:0][WINDOW_COLUMNS-1:0][SAMPLE_BITS-1:0] bank_slot;
  logic [3:0][WINDOW_COLUMNS-1:0][SAMPLE_BITS-1:0]           lane;

  // Rows 0 to 3 come from the first macro cycle, rows 4 and 5 from the
  // second, through lanes 0 and 1.
  always_comb begin
    if (stage3_gather) begin
      lane_bank     = stage3_row_bank[3:0];
      lane_word_odd = stage3_word_odd;
      lane_start    = stage3_offset;
    end else begin
      lane_bank     = {stage3_row_bank[3:2], stage4_row_bank};
      lane_word_odd = stage4_word_odd;
      lane_start    = stage4_offset;
    end
  end

  // Columns count from the even word of the pair, so the odd word lies ten
  // columns above it or below it. A sample is cached when its column falls
  // in the WINDOW_COLUMNS columns from the gather's lowest column.
  always_comb begin
    for (int j = 0; j < WORD_SAMPLES; j++) begin
      logic signed [6:0] even_place;
      logic signed [6:0] odd_place;
      even_place     = 7'(j) - 7'(lane_start);
      odd_place      = (lane_word_odd ? 7'(j - WORD_SAMPLES) : 7'(j + WORD_SAMPLES)) - 7'(lane_start);
      even_cached[j] = (even_place >= 0) && (even_place < 7'(WINDOW_COLUMNS));
      odd_cached[j]  = (odd_place >= 0) && (odd_place < 7'(WINDOW_COLUMNS));
    end
  end

  always_comb begin
    for (int s = 0; s < WINDOW_COLUMNS; s++) begin
      for (int j = 0; j < WORD_SAMPLES; j++) begin
        take_even[s][j] = even_cached[j] && (slot_of(6'(j)) == SLOT_BITS'(s));
        if (lane_word_odd) begin
          take_odd[s][j] = odd_cached[j] && (slot_of(6'(j - WORD_SAMPLES)) == SLOT_BITS'(s));
        end else begin
          take_odd[s][j] = odd_cached[j] && (slot_of(6'(j + WORD_SAMPLES)) == SLOT_BITS'(s));
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      for (int s = 0; s < WINDOW_COLUMNS; s++) begin
        bank_slot[b][s] = '0;
        for (int j = 0; j < WORD_SAMPLES; j++) begin
          bank_slot[b][s] = bank_slot[b][s]
                            | ({SAMPLE_BITS{take_even[s][j]}} & capture[b][0][j*SAMPLE_BITS +: SAMPLE_BITS])
                            | ({SAMPLE_BITS{take_odd[s][j]}}  & capture[b][1][j*SAMPLE_BITS +: SAMPLE_BITS]);
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane[l] = '0;
      for (int b = 0; b < ROW_BANKS; b++) begin
        if (lane_bank[l] == 2'(b)) begin
          lane[l] = lane[l] | bank_slot[b];
        end
      end
    end
  end

  // ---- Window cache ---------------------------------------------------------
  cache_row_t [3:0] first_rows;
  cache_row_t [5:0] cache;
  logic             cache_clk;

  always_ff @(posedge clk) begin
    first_rows <= lane;
  end

  wdu_clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (stage4_gather || rst),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  always_ff @(posedge cache_clk) begin
    cache <= {lane[1], lane[0], first_rows};
  end

  // ---- Window select --------------------------------------------------------
  logic [35:0][SAMPLE_BITS-1:0] window;

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      for (int c = 0; c < 6; c++) begin
        window[r*6+c] = '0;
        for (int s = 0; s < WINDOW_COLUMNS; s++) begin
          if (stage5_slot[c] == SLOT_BITS'(s)) begin
            window[r*6+c] = window[r*6+c] | cache[r][s];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_sample <= window;
    {win_fx, win_fy, win_x_odd, win_y_odd, win_row_last, win_frame_first, win_frame_last,
     win_range_error} <= stage5_flags;
  end

endmodule
