// ===========================================================================
// wdu_window_issue.sv
// Window position decode, hit test and gather issue
// ===========================================================================

module wdu_window_issue
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                strip,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,

  // ---- Positions from the mesh interpolator ---------------------------------
  input  logic                      req_valid,
  output logic                      req_ready,
  // Positions arrive clamped, so the sign bit is unused, and the blend
  // takes only the top five fraction bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COORD_BITS-1:0]     req_x,
  input  logic [COORD_BITS-1:0]     req_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      req_row_first,
  input  logic                      req_row_last,
  input  logic                      req_frame_first,
  input  logic                      req_frame_last,
  input  logic                      req_range_error,
  input  logic [FRAME_ROW_BITS-1:0] req_cap,
  input  logic [FRAME_ROW_BITS-1:0] req_wait_row,
  input  logic                      pixel_taken,

  // ---- Ring flow control ----------------------------------------------------
  input  logic [ROW_INDEX_BITS-1:0] rows_written,
  output logic [ROW_INDEX_BITS-1:0] write_cap,

  // ---- Gather request -------------------------------------------------------
  input  logic                      gather_busy,
  output logic                      gather_start,
  output logic [ROW_BANKS-1:0]      first_read,
  output logic [ROW_BANKS-1:0][1:0] first_slot,
  output logic [ROW_BANKS-1:0]      second_read,
  output logic [ROW_BANKS-1:0][1:0] second_slot,
  output logic [5:0]                even_word,
  output logic [5:0]                odd_word,

  // ---- Issued pixel ---------------------------------------------------------
  output logic                      pixel_valid,
  output logic                      pixel_gather,
  output logic [5:0]                pixel_offset,
  output logic [2:0]                pixel_edge,
  output logic                      pixel_word_odd,
  output logic [5:0][1:0]           pixel_row_bank,
  output logic [4:0]                pixel_fx,
  output logic [4:0]                pixel_fy,
  output logic                      pixel_x_odd,
  output logic                      pixel_y_odd,
  output logic                      pixel_row_last,
  output logic                      pixel_frame_first,
  output logic                      pixel_frame_last,
  output logic                      pixel_range_error
);

  localparam int POSITION_BITS = COORD_BITS - 1 - (FRACTION_BITS - 5);
  localparam int REQUEST_BITS  = 2 * POSITION_BITS + 5 + 2 * FRAME_ROW_BITS;
  localparam int COLUMN_BITS   = 11;
  localparam int PAIR_SAMPLES  = 2 * WORD_SAMPLES;
  localparam int CREDIT_BITS   = $clog2(OUTPUT_DEPTH) + 1;

  // ---- Input register -------------------------------------------------------
  logic                      request_valid;
  logic                      request_take;
  logic [POSITION_BITS-1:0]  request_x;
  logic [POSITION_BITS-1:0]  request_y;
  logic                      request_row_first;
  logic                      request_row_last;
  logic                      request_frame_first;
  logic                      request_frame_last;
  logic                      request_range_error;
  logic [FRAME_ROW_BITS-1:0] request_cap;
  logic [FRAME_ROW_BITS-1:0] request_wait_row;

  wdu_ring_skid #(
    .WIDTH (REQUEST_BITS)
  ) u_request_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (req_valid),
    .in_ready  (req_ready),
    .in_data   ({req_x[COORD_BITS-2:FRACTION_BITS-5], req_y[COORD_BITS-2:FRACTION_BITS-5], req_row_first, req_row_last, req_frame_first,
                 req_frame_last, req_range_error, req_cap, req_wait_row}),
    .out_valid (request_valid),
    .out_ready (request_take),
    .out_data  ({request_x, request_y, request_row_first, request_row_last,
                 request_frame_first, request_frame_last, request_range_error,
                 request_cap, request_wait_row})
  );

  // ---- Window columns -------------------------------------------------------
  logic [11:0]            x0;
  logic [11:0]            strip_origin;
  logic [COLUMN_BITS-1:0] first_column;
  logic [COLUMN_BITS-1:0] last_column;
  logic [COLUMN_BITS-1:0] left_main;
  logic [COLUMN_BITS-1:0] column_low;
  logic [COLUMN_BITS-1:0] column_high;
  logic [COLUMN_BITS-1:0] column_room;
  logic [6:0]             word_quotient;
  logic [2:0]             column_edge;

  assign x0 = request_x[16:5];

  always_comb begin
    case (strip)
      2'd0:    strip_origin = 12'(-STRIP_OVERLAP);
      2'd1:    strip_origin = 12'(STRIP_COLUMNS - STRIP_OVERLAP);
      2'd2:    strip_origin = 12'(2 * STRIP_COLUMNS - STRIP_OVERLAP);
      default: strip_origin = 12'(3 * STRIP_COLUMNS - STRIP_OVERLAP);
    endcase
  end

  assign first_column = (strip == 2'd0) ? COLUMN_BITS'(STRIP_OVERLAP) : '0;
  assign last_column  = (strip == 2'd3) ? COLUMN_BITS'(IMAGE_COLUMNS - 1 - (3 * STRIP_COLUMNS - STRIP_OVERLAP))
                                        : COLUMN_BITS'(RAW_COLUMNS - 1);

  assign left_main = COLUMN_BITS'(x0 - strip_origin - 12'd2);

  // Column reflection cases
  always_comb begin
    if (x0 == 12'd0) begin
      column_edge = 3'd1;
    end else if (x0 == 12'd1) begin
      column_edge = 3'd2;
    end else if (x0 == 12'(IMAGE_COLUMNS - 3)) begin
      column_edge = 3'd3;
    end else if (x0 == 12'(IMAGE_COLUMNS - 2)) begin
      column_edge = 3'd4;
    end else if (x0 == 12'(IMAGE_COLUMNS - 1)) begin
      column_edge = 3'd5;
    end else begin
      column_edge = 3'd0;
    end
  end

  always_comb begin
    case (column_edge)
      3'd1, 3'd2: column_low = first_column;
      3'd5:       column_low = left_main - 1'b1;
      default:    column_low = left_main;
    endcase
  end

  assign column_high = (column_edge >= 3'd3) ? last_column : left_main + COLUMN_BITS'(5);
  assign column_room = last_column + 1'b1 - column_low;

  // Division by ten, exact since left_main >> 1 stays below 1024
  assign word_quotient = 7'((18'(left_main[COLUMN_BITS-1:1]) * 18'd205) >> 10);

  // ---- Window rows ----------------------------------------------------------
  logic [11:0]               y0;
  logic [2:0]                row_edge;
  logic [5:0][2:0]           row_step;
  logic [5:0][11:0]          row;
  logic [5:0]                row_capped;
  logic [5:0][1:0]           row_bank;
  logic [5:0][1:0]           row_slot;
  logic [ROW_BANKS-1:0]      next_first_read;
  logic [ROW_BANKS-1:0][1:0] next_first_slot;
  logic [ROW_BANKS-1:0]      next_second_read;
  logic [ROW_BANKS-1:0][1:0] next_second_slot;

  assign y0 = request_y[16:5];

  // H is a multiple of 32, so rows H-3 to H-1 lie in block H/32 - 1. The
  // block number is registered to keep the subtraction off the row path.
  logic [6:0] last_block;

  always_ff @(posedge clk) begin
    last_block <= frame_rows[FRAME_ROW_BITS-1:5] - 1'b1;
  end

  // Row reflection cases
  always_comb begin
    if (y0 == 12'd0) begin
      row_edge = 3'd1;
    end else if (y0 == 12'd1) begin
      row_edge = 3'd2;
    end else if (y0[11:5] == last_block && y0[4:0] == 5'd29) begin
      row_edge = 3'd3;
    end else if (y0[11:5] == last_block && y0[4:0] == 5'd30) begin
      row_edge = 3'd4;
    end else if (y0[11:5] == last_block && y0[4:0] == 5'd31) begin
      row_edge = 3'd5;
    end else begin
      row_edge = 3'd0;
    end
  end

  // Reflection at the frame edges, as signed offsets of the window rows
  always_comb begin
    case (row_edge)
      3'd1:    row_step = {3'd3,  3'd2,  3'd1,  3'd0, 3'd1,  3'd2};
      3'd2:    row_step = {3'd3,  3'd2,  3'd1,  3'd0, -3'd1, 3'd0};
      3'd3:    row_step = {3'd1,  3'd2,  3'd1,  3'd0, -3'd1, -3'd2};
      3'd4:    row_step = {-3'd1, 3'd0,  3'd1,  3'd0, -3'd1, -3'd2};
      3'd5:    row_step = {-3'd3, -3'd2, -3'd1, 3'd0, -3'd1, -3'd2};
      default: row_step = {3'd3,  3'd2,  3'd1,  3'd0, -3'd1, -3'd2};
    endcase
  end

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      row[r]        = y0 + {{9{row_step[r][2]}}, row_step[r]};
      row_capped[r] = (row[r] > request_cap);
      if (row_capped[r]) begin
        row[r] = request_cap;
      end
      row_bank[r] = row[r][1:0];
      row_slot[r] = row[r][3:2];
    end
  end

  // Repeated banks within one macro cycle are always the same row.
  always_comb begin
    for (int b = 0; b < ROW_BANKS; b++) begin
      next_first_read[b]  = 1'b0;
      next_first_slot[b]  = '0;
      next_second_read[b] = 1'b0;
      next_second_slot[b] = '0;
      for (int r = 0; r < 4; r++) begin
        if (row_bank[r] == 2'(b)) begin
          next_first_read[b] = 1'b1;
          next_first_slot[b] = next_first_slot[b] | row_slot[r];
        end
      end
      for (int r = 4; r < 6; r++) begin
        if (row_bank[r] == 2'(b)) begin
          next_second_read[b] = 1'b1;
          next_second_slot[b] = next_second_slot[b] | row_slot[r];
        end
      end
    end
  end

  // ---- Issue register -------------------------------------------------------
  logic                      issue_valid;
  logic                      issue_fire;
  logic [11:0]               issue_y0;
  logic [COLUMN_BITS-1:0]    issue_low;
  logic [COLUMN_BITS-1:0]    issue_high;
  logic [6:0]                issue_quotient;
  logic [4:0]                issue_room;
  logic [2:0]                issue_edge;
  logic [5:0][1:0]           issue_row_bank;
  logic [4:0]                issue_fx;
  logic [4:0]                issue_fy;
  logic                      issue_x_odd;
  logic                      issue_y_odd;
  logic                      issue_row_first;
  logic                      issue_row_last;
  logic                      issue_frame_first;
  logic                      issue_frame_last;
  logic                      issue_range_error;
  logic [FRAME_ROW_BITS-1:0] issue_cap;
  logic [FRAME_ROW_BITS:0]   issue_wait_next;

  assign request_take = !issue_valid || issue_fire;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (request_take) begin
      issue_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      issue_y0          <= y0;
      issue_low         <= column_low;
      issue_high        <= column_high;
      issue_quotient    <= word_quotient;
      issue_room        <= (column_room > COLUMN_BITS'(31)) ? 5'd31 : column_room[4:0];
      issue_edge        <= column_edge;
      issue_row_bank    <= row_bank;
      first_read        <= next_first_read;
      first_slot        <= next_first_slot;
      second_read       <= next_second_read;
      second_slot       <= next_second_slot;
      issue_fx          <= request_x[4:0];
      issue_fy          <= request_y[4:0];
      issue_x_odd       <= x0[0];
      issue_y_odd       <= y0[0];
      issue_row_first   <= request_row_first;
      issue_row_last    <= request_row_last;
      issue_frame_first <= request_frame_first;
      issue_frame_last  <= request_frame_last;
      issue_range_error <= request_range_error || (|row_capped);
      issue_cap         <= request_cap;
      issue_wait_next   <= {1'b0, request_wait_row} + 1'b1;
    end
  end

  // ---- Gather words ---------------------------------------------------------
  logic [6:0]             word_limit;
  logic [6:0]             gather_word;
  logic [3:0]             load_offset;
  logic [5:0]             gather_base;
  logic [4:0]             gather_extent;
  logic [COLUMN_BITS-1:0] gather_end;

  // Strip 3 ends in word 102, so its pairs start at word 101 at the latest.
  // Word 103 holds no column and is never read, and the cached columns are
  // the same as for a pair at word 102.
  assign word_limit  = (strip == 2'd3) ? 7'((IMAGE_COLUMNS - 1 - (3 * STRIP_COLUMNS - STRIP_OVERLAP)) / WORD_SAMPLES - 1)
                                       : 7'(RAW_WORDS - 2);
  assign gather_word = (issue_quotient > word_limit) ? word_limit : issue_quotient;
  assign load_offset = issue_low[3:0] - {gather_word[0], 3'b000} - {gather_word[2:0], 1'b0};
  assign even_word   = 6'((gather_word + 7'd1) >> 1);
  assign gather_base = {even_word[1:0], 4'b0000} + {even_word[3:0], 2'b00};
  assign odd_word    = gather_word[6:1];

  always_comb begin
    gather_extent = 5'(PAIR_SAMPLES) - 5'(load_offset);
    if (gather_extent > 5'(WINDOW_COLUMNS)) begin
      gather_extent = 5'(WINDOW_COLUMNS);
    end
    if (gather_extent > issue_room) begin
      gather_extent = issue_room;
    end
  end

  assign gather_end = issue_low + COLUMN_BITS'(gather_extent);

  // ---- Hit test -------------------------------------------------------------
  logic                   tag_valid;
  logic [11:0]            tag_y0;
  logic [COLUMN_BITS-1:0] tag_start;
  logic [COLUMN_BITS-1:0] tag_end;
  logic [5:0]             tag_base;
  logic                   hit;

  assign hit = tag_valid && !issue_row_first && (issue_y0 == tag_y0)
               && (issue_low >= tag_start) && (issue_high < tag_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 1'b0;
    end else if (gather_start) begin
      tag_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      tag_y0    <= issue_y0;
      tag_start <= issue_low;
      tag_end   <= gather_end;
      tag_base  <= gather_base;
    end
  end

  // ---- Frame base, cap and rows written -------------------------------------
  logic [ROW_INDEX_BITS-1:0] read_base;
  logic [ROW_INDEX_BITS-1:0] next_base;
  logic [ROW_INDEX_BITS-1:0] written_ahead;
  logic [ROW_INDEX_BITS:0]   wait_margin;
  logic                      base_settling;
  logic                      rows_ready;

  assign next_base = read_base + ROW_INDEX_BITS'(frame_rows);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_base     <= '0;
      write_cap     <= ROW_INDEX_BITS'(RING_ROWS - 1);
      written_ahead <= '0;
      base_settling <= 1'b0;
    end else begin
      written_ahead <= rows_written - read_base;
      base_settling <= issue_fire && issue_frame_last;
      if (issue_fire && issue_frame_last) begin
        read_base <= next_base;
        write_cap <= next_base + ROW_INDEX_BITS'(RING_ROWS - 1);
      end else if (issue_valid) begin
        write_cap <= read_base + ROW_INDEX_BITS'(issue_cap);
      end
    end
  end

  // written_ahead is computed from the old base in the cycle after a frame's
  // last pixel, so that cycle issues nothing.
  assign wait_margin = {written_ahead[ROW_INDEX_BITS-1], written_ahead}
                       - (ROW_INDEX_BITS+1)'(issue_wait_next);
  assign rows_ready  = !base_settling && !wait_margin[ROW_INDEX_BITS];

  // ---- Output credit --------------------------------------------------------
  logic [CREDIT_BITS-1:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CREDIT_BITS'(issue_fire) - CREDIT_BITS'(pixel_taken);
    end
  end

  // ---- Issue ----------------------------------------------------------------
  assign issue_fire   = issue_valid && rows_ready && (in_flight < CREDIT_BITS'(OUTPUT_DEPTH))
                        && (hit || !gather_busy);
  assign gather_start = issue_fire && !hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    pixel_gather      <= !hit;
    pixel_offset      <= issue_low[5:0] - (hit ? tag_base : gather_base);
    pixel_edge        <= issue_edge;
    pixel_word_odd    <= gather_word[0];
    pixel_row_bank    <= issue_row_bank;
    pixel_fx          <= issue_fx;
    pixel_fy          <= issue_fy;
    pixel_x_odd       <= issue_x_odd;
    pixel_y_odd       <= issue_y_odd;
    pixel_row_last    <= issue_row_last;
    pixel_frame_first <= issue_frame_first;
    pixel_frame_last  <= issue_frame_last;
    pixel_range_error <= issue_range_error;
  end

endmodule
