// ===========================================================================
// wdu_raw_ring.sv
// Raw ring: packer, bank scheduler, macros and window
// ===========================================================================

module wdu_raw_ring
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // ---- Straps and configuration, registered by the slice ------------------
  input  logic [1:0]                strip,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,

  // ---- Raw beats, slice port, registered here -----------------------------
  input  logic                      raw_valid,
  output logic                      raw_ready,
  input  logic [47:0]               raw_data,
  input  logic                      raw_sof,
  input  logic                      raw_eol,
  input  logic [1:0]                raw_frame,

  // ---- Frame synchronization with the slice control -----------------------
  output logic                      camera_start_pending,
  output logic [1:0]                camera_start_tag,
  input  logic                      camera_start_accept,
  input  logic                      camera_start_drop,

  // ---- Positions from the mesh interpolator -------------------------------
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [COORD_BITS-1:0]     req_x,
  input  logic [COORD_BITS-1:0]     req_y,
  input  logic                      req_row_first,
  input  logic                      req_row_last,
  input  logic                      req_frame_first,
  input  logic                      req_frame_last,
  input  logic                      req_range_error,
  input  logic [FRAME_ROW_BITS-1:0] req_cap,
  input  logic [FRAME_ROW_BITS-1:0] req_wait_row,

  // ---- Output credit ------------------------------------------------------
  input  logic                      pixel_taken,

  // ---- Window to the demosaic ---------------------------------------------
  output logic                      win_valid,
  output logic [35:0][11:0]         win_sample,
  output logic [4:0]                win_fx,
  output logic [4:0]                win_fy,
  output logic                      win_x_odd,
  output logic                      win_y_odd,
  output logic                      win_row_last,
  output logic                      win_frame_first,
  output logic                      win_frame_last,
  output logic                      win_range_error,

  // ---- Status events ------------------------------------------------------
  output logic                      parity_error
);

  logic [ROW_INDEX_BITS-1:0]                write_cap;
  logic [ROW_INDEX_BITS-1:0]                rows_written;
  logic                                     write_valid;
  logic [WORD_BITS-1:0]                     write_data;
  logic [1:0]                               write_slot;
  logic [1:0]                               write_bank;
  logic [6:0]                               write_word;
  logic                                     write_pop;
  logic                                     gather_busy;
  logic                                     gather_start;
  logic [ROW_BANKS-1:0]                     first_read;
  logic [ROW_BANKS-1:0][1:0]                first_slot;
  logic [ROW_BANKS-1:0]                     second_read;
  logic [ROW_BANKS-1:0][1:0]                second_slot;
  logic [5:0]                               even_word;
  logic [5:0]                               odd_word;
  logic [ROW_BANKS-1:0][1:0][WORD_BITS-1:0] read_data;
  logic [ROW_BANKS-1:0]                     read_valid;
  logic [ROW_BANKS-1:0][1:0]                read_slot;
  logic [5:0]                               read_even_word;
  logic [5:0]                               read_odd_word;

  // ---- Write packer ---------------------------------------------------------
  wdu_write_packer u_write_packer (
    .clk                  (clk),
    .rst                  (rst),
    .strip                (strip),
    .frame_rows           (frame_rows),
    .raw_valid            (raw_valid),
    .raw_ready            (raw_ready),
    .raw_data             (raw_data),
    .raw_sof              (raw_sof),
    .raw_eol              (raw_eol),
    .raw_frame            (raw_frame),
    .camera_start_pending (camera_start_pending),
    .camera_start_tag     (camera_start_tag),
    .camera_start_accept  (camera_start_accept),
    .camera_start_drop    (camera_start_drop),
    .write_cap            (write_cap),
    .rows_written         (rows_written),
    .head_valid           (write_valid),
    .head_data            (write_data),
    .head_slot            (write_slot),
    .head_bank            (write_bank),
    .head_word            (write_word),
    .head_pop             (write_pop)
  );

  // ---- Bank scheduler and macros --------------------------------------------
  wdu_bank_scheduler u_bank_scheduler (
    .clk            (clk),
    .rst            (rst),
    .gather_start   (gather_start),
    .first_read     (first_read),
    .first_slot     (first_slot),
    .second_read    (second_read),
    .second_slot    (second_slot),
    .even_word      (even_word),
    .odd_word       (odd_word),
    .gather_busy    (gather_busy),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_slot     (write_slot),
    .write_bank     (write_bank),
    .write_word     (write_word),
    .write_pop      (write_pop),
    .read_data      (read_data),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_even_word (read_even_word),
    .read_odd_word  (read_odd_word)
  );

  // ---- Window assembler -----------------------------------------------------
  wdu_window_assembler u_window_assembler (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .strip           (strip),
    .frame_rows      (frame_rows),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_x           (req_x),
    .req_y           (req_y),
    .req_row_first   (req_row_first),
    .req_row_last    (req_row_last),
    .req_frame_first (req_frame_first),
    .req_frame_last  (req_frame_last),
    .req_range_error (req_range_error),
    .req_cap         (req_cap),
    .req_wait_row    (req_wait_row),
    .pixel_taken     (pixel_taken),
    .rows_written    (rows_written),
    .write_cap       (write_cap),
    .gather_busy     (gather_busy),
    .gather_start    (gather_start),
    .first_read      (first_read),
    .first_slot      (first_slot),
    .second_read     (second_read),
    .second_slot     (second_slot),
    .even_word       (even_word),
    .odd_word        (odd_word),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_even_word  (read_even_word),
    .read_odd_word   (read_odd_word),
    .win_valid       (win_valid),
    .win_sample      (win_sample),
    .win_fx          (win_fx),
    .win_fy          (win_fy),
    .win_x_odd       (win_x_odd),
    .win_y_odd       (win_y_odd),
    .win_row_last    (win_row_last),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last),
    .win_range_error (win_range_error),
    .parity_error    (parity_error)
  );

endmodule
