// ===========================================================================
// wdu_window_assembler.sv
// Window issue stage and window cache
// ===========================================================================

module wdu_window_assembler
  import wdu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  input  logic [1:0]                               strip,
  input  logic [FRAME_ROW_BITS-1:0]                frame_rows,

  // ---- Positions from the mesh interpolator ---------------------------------
  input  logic                                     req_valid,
  output logic                                     req_ready,
  input  logic [COORD_BITS-1:0]                    req_x,
  input  logic [COORD_BITS-1:0]                    req_y,
  input  logic                                     req_row_first,
  input  logic                                     req_row_last,
  input  logic                                     req_frame_first,
  input  logic                                     req_frame_last,
  input  logic                                     req_range_error,
  input  logic [FRAME_ROW_BITS-1:0]                req_cap,
  input  logic [FRAME_ROW_BITS-1:0]                req_wait_row,
  input  logic                                     pixel_taken,

  // ---- Ring flow control ----------------------------------------------------
  input  logic [ROW_INDEX_BITS-1:0]                rows_written,
  output logic [ROW_INDEX_BITS-1:0]                write_cap,

  // ---- Gather request -------------------------------------------------------
  input  logic                                     gather_busy,
  output logic                                     gather_start,
  output logic [ROW_BANKS-1:0]                     first_read,
  output logic [ROW_BANKS-1:0][1:0]                first_slot,
  output logic [ROW_BANKS-1:0]                     second_read,
  output logic [ROW_BANKS-1:0][1:0]                second_slot,
  output logic [5:0]                               even_word,
  output logic [5:0]                               odd_word,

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

  logic            pixel_valid;
  logic            pixel_gather;
  logic [5:0]      pixel_offset;
  logic [2:0]      pixel_edge;
  logic            pixel_word_odd;
  logic [5:0][1:0] pixel_row_bank;
  logic [4:0]      pixel_fx;
  logic [4:0]      pixel_fy;
  logic            pixel_x_odd;
  logic            pixel_y_odd;
  logic            pixel_row_last;
  logic            pixel_frame_first;
  logic            pixel_frame_last;
  logic            pixel_range_error;

  wdu_window_issue u_issue (
    .clk               (clk),
    .rst               (rst),
    .strip             (strip),
    .frame_rows        (frame_rows),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_x             (req_x),
    .req_y             (req_y),
    .req_row_first     (req_row_first),
    .req_row_last      (req_row_last),
    .req_frame_first   (req_frame_first),
    .req_frame_last    (req_frame_last),
    .req_range_error   (req_range_error),
    .req_cap           (req_cap),
    .req_wait_row      (req_wait_row),
    .pixel_taken       (pixel_taken),
    .rows_written      (rows_written),
    .write_cap         (write_cap),
    .gather_busy       (gather_busy),
    .gather_start      (gather_start),
    .first_read        (first_read),
    .first_slot        (first_slot),
    .second_read       (second_read),
    .second_slot       (second_slot),
    .even_word         (even_word),
    .odd_word          (odd_word),
    .pixel_valid       (pixel_valid),
    .pixel_gather      (pixel_gather),
    .pixel_offset      (pixel_offset),
    .pixel_edge        (pixel_edge),
    .pixel_word_odd    (pixel_word_odd),
    .pixel_row_bank    (pixel_row_bank),
    .pixel_fx          (pixel_fx),
    .pixel_fy          (pixel_fy),
    .pixel_x_odd       (pixel_x_odd),
    .pixel_y_odd       (pixel_y_odd),
    .pixel_row_last    (pixel_row_last),
    .pixel_frame_first (pixel_frame_first),
    .pixel_frame_last  (pixel_frame_last),
    .pixel_range_error (pixel_range_error)
  );

  wdu_window_cache u_cache (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pixel_valid       (pixel_valid),
    .pixel_gather      (pixel_gather),
    .pixel_offset      (pixel_offset),
    .pixel_edge        (pixel_edge),
    .pixel_word_odd    (pixel_word_odd),
    .pixel_row_bank    (pixel_row_bank),
    .pixel_fx          (pixel_fx),
    .pixel_fy          (pixel_fy),
    .pixel_x_odd       (pixel_x_odd),
    .pixel_y_odd       (pixel_y_odd),
    .pixel_row_last    (pixel_row_last),
    .pixel_frame_first (pixel_frame_first),
    .pixel_frame_last  (pixel_frame_last),
    .pixel_range_error (pixel_range_error),
    .read_data         (read_data),
    .read_valid        (read_valid),
    .read_slot         (read_slot),
    .read_even_word    (read_even_word),
    .read_odd_word     (read_odd_word),
    .win_valid         (win_valid),
    .win_sample        (win_sample),
    .win_fx            (win_fx),
    .win_fy            (win_fy),
    .win_x_odd         (win_x_odd),
    .win_y_odd         (win_y_odd),
    .win_row_last      (win_row_last),
    .win_frame_first   (win_frame_first),
    .win_frame_last    (win_frame_last),
    .win_range_error   (win_range_error),
    .parity_error      (parity_error)
  );

endmodule
