// ===========================================================================
// wdu_slice.sv
// Warp-demosaic slice
// ===========================================================================

module wdu_slice
  import wdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // ---- Raw beats ----------------------------------------------------------
  input  logic        raw_valid,
  output logic        raw_ready,
  input  logic [47:0] raw_data,
  input  logic        raw_sof,
  input  logic        raw_eol,
  input  logic [1:0]  raw_frame,

  // ---- Mesh points --------------------------------------------------------
  input  logic        mesh_valid,
  output logic        mesh_ready,
  input  logic [59:0] mesh_data,

  // ---- Pixels -------------------------------------------------------------
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_rgb,
  output logic        pix_sof,
  output logic        pix_eol,

  // ---- Straps and control -------------------------------------------------
  input  logic [1:0]  ctl_strip,
  input  logic [11:0] ctl_frame_rows,
  input  logic        ctl_abort,

  // ---- Status -------------------------------------------------------------
  output logic        sts_parity_error,
  output logic        sts_range_error,
  output logic        sts_row_done,
  output logic        sts_frame_done,
  output logic        sts_busy,

  // ---- Scan ---------------------------------------------------------------
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // =========================================================================
  // Straps, control and reset
  // =========================================================================

  logic                      rst;
  logic                      ports_closed;
  logic                      port_reset;
  logic                      abort;
  logic [1:0]                strip;
  logic [FRAME_ROW_BITS-1:0] frame_rows;

  always_ff @(posedge clk) begin
    strip      <= ctl_strip;
    frame_rows <= ctl_frame_rows;
    abort      <= ctl_abort;
    port_reset <= !rst_n;
    rst        <= !rst_n || abort;
  end

  // A copy of the reset for the port handshakes alone, so that the gates at
  // the south and north pins see a lightly loaded register.
  always_ff @(posedge clk) begin
    ports_closed <= !rst_n || abort;
  end

  assign scan_out = '0;

  // =========================================================================
  // Units
  // =========================================================================

  // Raw ring
  logic                      ring_raw_ready;
  logic                      camera_start_pending;
  logic [FRAME_TAG_BITS-1:0] camera_start_tag;
  logic                      camera_start_accept;
  logic                      camera_start_drop;
  logic                      frame_start;
  logic                      req_valid;
  logic                      req_ready;
  logic [COORD_BITS-1:0]     req_x;
  logic [COORD_BITS-1:0]     req_y;
  logic                      req_row_first;
  logic                      req_row_last;
  logic                      req_frame_first;
  logic                      req_frame_last;
  logic                      req_range_error;
  logic [FRAME_ROW_BITS-1:0] req_cap;
  logic [FRAME_ROW_BITS-1:0] req_wait_row;
  logic                      pixel_taken;
  logic                      win_valid;
  logic [35:0][11:0]         win_sample;
  logic [4:0]                win_fx;
  logic [4:0]                win_fy;
  logic                      win_x_odd;
  logic                      win_y_odd;
  logic                      win_row_last;
  logic                      win_frame_first;
  logic                      win_frame_last;
  logic                      win_range_error;
  logic                      parity_error;

  wdu_raw_ring u_raw_ring (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .strip                (strip),
    .frame_rows           (frame_rows),
    .raw_valid            (raw_valid),
    .raw_ready            (ring_raw_ready),
    .raw_data             (raw_data),
    .raw_sof              (raw_sof),
    .raw_eol              (raw_eol),
    .raw_frame            (raw_frame),
    .camera_start_pending (camera_start_pending),
    .camera_start_tag     (camera_start_tag),
    .camera_start_accept  (camera_start_accept),
    .camera_start_drop    (camera_start_drop),
    .req_valid            (req_valid),
    .req_ready            (req_ready),
    .req_x                (req_x),
    .req_y                (req_y),
    .req_row_first        (req_row_first),
    .req_row_last         (req_row_last),
    .req_frame_first      (req_frame_first),
    .req_frame_last       (req_frame_last),
    .req_range_error      (req_range_error),
    .req_cap              (req_cap),
    .req_wait_row         (req_wait_row),
    .pixel_taken          (pixel_taken),
    .win_valid            (win_valid),
    .win_sample           (win_sample),
    .win_fx               (win_fx),
    .win_fy               (win_fy),
    .win_x_odd            (win_x_odd),
    .win_y_odd            (win_y_odd),
    .win_row_last         (win_row_last),
    .win_frame_first      (win_frame_first),
    .win_frame_last       (win_frame_last),
    .win_range_error      (win_range_error),
    .parity_error         (parity_error)
  );

  // The ring's beat skid is ready during reset, so the port stays closed
  // until the internal reset has ended.
  assign raw_ready = ring_raw_ready && !ports_closed;

  // Mesh store
  logic                      store_mesh_ready;
  logic                      mesh_pending;
  logic [FRAME_TAG_BITS-1:0] mesh_pending_tag;
  logic                      mesh_drop;
  logic [1:0]                rows_complete;
  logic [1:0]                head_slot;
  logic                      retire_one;
  logic                      retire_two;
  logic                      read_enable;
  logic [MESH_ADDR_BITS-1:0] read_column;
  logic [1:0]                read_slot_a;
  logic [1:0]                read_slot_b;
  logic [POINT_BITS-1:0]     read_data_a;
  logic [POINT_BITS-1:0]     read_data_b;

  wdu_mesh_store u_mesh_store (
    .clk           (clk),
    .rst           (rst),
    .last_row      (frame_rows[FRAME_ROW_BITS-1:5]),
    .mesh_valid    (mesh_valid),
    .mesh_ready    (store_mesh_ready),
    .mesh_data     (mesh_data),
    .pending       (mesh_pending),
    .pending_tag   (mesh_pending_tag),
    .accept        (frame_start),
    .drop          (mesh_drop),
    .rows_complete (rows_complete),
    .head_slot     (head_slot),
    .retire_one    (retire_one),
    .retire_two    (retire_two),
    .read_enable   (read_enable),
    .read_column   (read_column),
    .read_slot_a   (read_slot_a),
    .read_slot_b   (read_slot_b),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b)
  );

  assign mesh_ready = store_mesh_ready && !ports_closed;

  // Frame start
  logic reader_active;

  wdu_slice_control u_slice_control (
    .clk            (clk),
    .rst            (rst),
    .camera_pending (camera_start_pending),
    .camera_tag     (camera_start_tag),
    .mesh_pending   (mesh_pending),
    .mesh_tag       (mesh_pending_tag),
    .reader_active  (reader_active),
    .frame_start    (frame_start),
    .camera_accept  (camera_start_accept),
    .camera_drop    (camera_start_drop),
    .mesh_drop      (mesh_drop)
  );

  // Mesh interpolator, gated
  logic interp_clk;
  logic interp_busy;

  wdu_clock_gate u_interp_gate (
    .clk         (clk),
    .enable      (rst || interp_busy || frame_start),
    .test_enable (scan_en),
    .gated_clk   (interp_clk)
  );

  wdu_mesh_interp u_mesh_interp (
    .clk             (interp_clk),
    .rst             (rst),
    .strip           (strip),
    .frame_rows      (frame_rows),
    .frame_start     (frame_start),
    .active          (reader_active),
    .busy            (interp_busy),
    .rows_complete   (rows_complete),
    .head_slot       (head_slot),
    .retire_one      (retire_one),
    .retire_two      (retire_two),
    .read_enable     (read_enable),
    .read_column     (read_column),
    .read_slot_a     (read_slot_a),
    .read_slot_b     (read_slot_b),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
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
    .req_wait_row    (req_wait_row)
  );

  // Demosaic, gated
  logic                demosaic_clk;
  logic                demosaic_busy;
  logic                pixel_valid;
  logic [RGB_BITS-1:0] pixel_rgb;
  logic                pixel_sof;
  logic                pixel_eol;
  logic                pixel_last;

  wdu_clock_gate u_demosaic_gate (
    .clk         (clk),
    .enable      (rst || win_valid || demosaic_busy),
    .test_enable (scan_en),
    .gated_clk   (demosaic_clk)
  );

  wdu_demosaic u_demosaic (
    .clk             (demosaic_clk),
    .rst             (rst),
    .win_valid       (win_valid),
    .win_sample      (win_sample),
    .win_fx          (win_fx),
    .win_fy          (win_fy),
    .win_x_odd       (win_x_odd),
    .win_y_odd       (win_y_odd),
    .win_row_last    (win_row_last),
    .win_frame_first (win_frame_first),
    .win_frame_last  (win_frame_last),
    .pixel_valid     (pixel_valid),
    .pixel_rgb       (pixel_rgb),
    .pixel_sof       (pixel_sof),
    .pixel_eol       (pixel_eol),
    .pixel_last      (pixel_last),
    .busy            (demosaic_busy)
  );

  // Pixel output
  logic output_valid;
  logic row_done;
  logic frame_done;
  logic busy;

  wdu_pixel_output u_pixel_output (
    .clk         (clk),
    .rst         (rst),
    .pixel_valid (pixel_valid),
    .pixel_rgb   (pixel_rgb),
    .pixel_sof   (pixel_sof),
    .pixel_eol   (pixel_eol),
    .pixel_last  (pixel_last),
    .frame_begin (req_valid && req_ready && req_frame_first),
    .out_valid   (output_valid),
    .out_ready   (pix_ready && !ports_closed),
    .out_rgb     (pix_rgb),
    .out_sof     (pix_sof),
    .out_eol     (pix_eol),
    .pixel_taken (pixel_taken),
    .row_done    (row_done),
    .frame_done  (frame_done),
    .busy        (busy)
  );

  assign pix_valid = output_valid && !ports_closed;

  // =========================================================================
  // Status
  // =========================================================================

  // An abort leaves the status events alone, so these clear on the port
  // reset only.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      sts_parity_error <= 1'b0;
      sts_range_error  <= 1'b0;
      sts_row_done     <= 1'b0;
      sts_frame_done   <= 1'b0;
      sts_busy         <= 1'b0;
    end else begin
      sts_parity_error <= parity_error;
      sts_range_error  <= win_valid && win_range_error;
      sts_row_done     <= row_done;
      sts_frame_done   <= frame_done;
      sts_busy         <= busy;
    end
  end

endmodule
