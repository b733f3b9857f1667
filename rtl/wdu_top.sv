// ===========================================================================
// wdu_top.sv
// Warp-demosaic unit top level
// ===========================================================================

module wdu_top
  import wdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // ---- Camera 0, west edge ------------------------------------------------
  input  logic         cam0_valid,
  output logic         cam0_ready,
  input  logic [47:0]  cam0_data,
  input  logic         cam0_sof,
  input  logic         cam0_eol,

  // ---- Camera 1, west edge ------------------------------------------------
  input  logic         cam1_valid,
  output logic         cam1_ready,
  input  logic [47:0]  cam1_data,
  input  logic         cam1_sof,
  input  logic         cam1_eol,

  // ---- Pixel outputs, notch edges -----------------------------------------
  output logic         pix0_valid,
  input  logic         pix0_ready,
  output logic [29:0]  pix0_rgb,
  output logic         pix0_sof,
  output logic         pix0_eol,
  output logic         pix1_valid,
  input  logic         pix1_ready,
  output logic [29:0]  pix1_rgb,
  output logic         pix1_sof,
  output logic         pix1_eol,
  output logic         pix2_valid,
  input  logic         pix2_ready,
  output logic [29:0]  pix2_rgb,
  output logic         pix2_sof,
  output logic         pix2_eol,
  output logic         pix3_valid,
  input  logic         pix3_ready,
  output logic [29:0]  pix3_rgb,
  output logic         pix3_sof,
  output logic         pix3_eol,
  output logic         pix4_valid,
  input  logic         pix4_ready,
  output logic [29:0]  pix4_rgb,
  output logic         pix4_sof,
  output logic         pix4_eol,
  output logic         pix5_valid,
  input  logic         pix5_ready,
  output logic [29:0]  pix5_rgb,
  output logic         pix5_sof,
  output logic         pix5_eol,
  output logic         pix6_valid,
  input  logic         pix6_ready,
  output logic [29:0]  pix6_rgb,
  output logic         pix6_sof,
  output logic         pix6_eol,
  output logic         pix7_valid,
  input  logic         pix7_ready,
  output logic [29:0]  pix7_rgb,
  output logic         pix7_sof,
  output logic         pix7_eol,

  // ---- Mesh responses, south edge -----------------------------------------
  input  logic         mesh_valid,
  output logic         mesh_ready,
  input  logic [127:0] mesh_data,

  // ---- Register port, south edge, cfg_clk ---------------------------------
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // ---- Scan ---------------------------------------------------------------
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                      core_rst_n;
  logic                      config_rst_n;

  logic [1:0]                camera_ready;
  logic                      mesh_ready_register;
  logic                      reg_ack_register;

  logic [7:0]                raw_valid;
  logic [7:0]                raw_ready;
  logic [7:0][47:0]          raw_data;
  logic [7:0]                raw_sof;
  logic [7:0]                raw_eol;
  logic [7:0][1:0]           raw_frame;

  logic [7:0]                point_valid;
  logic [7:0]                point_ready;
  logic [7:0][59:0]          point_data;

  logic [7:0]                slice_pix_valid;
  logic [7:0]                slice_pix_ready;
  logic [7:0][RGB_BITS-1:0]  slice_pix_rgb;
  logic [7:0]                slice_pix_sof;
  logic [7:0]                slice_pix_eol;
  logic [7:0]                stage_valid;
  logic [7:0]                pixel_taken;
  logic [7:0]                pixel_first;

  logic [7:0]                parity_error;
  logic [7:0]                range_error;
  logic [7:0]                row_done;
  logic [7:0]                frame_done;
  logic [7:0]                busy;
  logic [1:0]                eye_abort;
  logic [1:0]                eye_stall;
  logic [1:0]                eye_full;
  logic [1:0]                abort_starting;
  logic [1:0]                frame_pending;
  logic [1:0][1:0]           frame_number;
  logic [1:0]                frame_begin;
  logic [1:0]                frame_skip;
  logic [1:0]                frame_complete;
  logic [1:0]                frame_output;
  logic [1:0]                abort_event;
  logic [1:0][31:0]          frames_eye;
  logic [7:0][31:0]          cycles;
  logic [FRAME_ROW_BITS-1:0] frame_rows;
  logic [1:0]                frame_started;
  logic [31:0]               watchdog_limit;

  logic                      access_valid;
  logic                      access_write;
  logic [15:0]               access_address;
  logic [31:0]               access_write_data;
  logic [31:0]               read_data;

  logic [3:0][3:0]           scan_link;

  // ---- Reset synchronizers ------------------------------------------------
  wdu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  wdu_reset_sync u_config_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_sync_n  (config_rst_n)
  );

  // ---- Port gating --------------------------------------------------------
  // Ready and valid outputs are also gated by the reset pins, so that a
  // reset asserted between two edges blocks the handshake at once.
  assign cam0_ready = camera_ready[0] && rst_n;
  assign cam1_ready = camera_ready[1] && rst_n;
  assign mesh_ready = mesh_ready_register && rst_n;
  assign reg_ack    = reg_ack_register && cfg_rst_n;

  // ---- Raw distributor, camera 0 ------------------------------------------
  wdu_raw_distributor u_raw_distributor0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cam_valid      (cam0_valid),
    .cam_ready      (camera_ready[0]),
    .cam_data       (cam0_data),
    .cam_sof        (cam0_sof),
    .cam_eol        (cam0_eol),
    .abort_event    (abort_event[0]),
    .frame_complete (frame_complete[0]),
    .frame_output   (frame_output[0]),
    .frame_rows     (frame_rows),
    .frame_pending  (frame_pending[0]),
    .frame_number   (frame_number[0]),
    .frame_begin    (frame_begin[0]),
    .frame_skip     (frame_skip[0]),
    .raw_valid      (raw_valid[3:0]),
    .raw_ready      (raw_ready[3:0]),
    .raw_data       (raw_data[3:0]),
    .raw_sof        (raw_sof[3:0]),
    .raw_eol        (raw_eol[3:0]),
    .raw_frame      (raw_frame[3:0]),
    .frame_started  (frame_started[0])
  );

  // ---- Raw distributor, camera 1 ------------------------------------------
  wdu_raw_distributor u_raw_distributor1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cam_valid      (cam1_valid),
    .cam_ready      (camera_ready[1]),
    .cam_data       (cam1_data),
    .cam_sof        (cam1_sof),
    .cam_eol        (cam1_eol),
    .abort_event    (abort_event[1]),
    .frame_complete (frame_complete[1]),
    .frame_output   (frame_output[1]),
    .frame_rows     (frame_rows),
    .frame_pending  (frame_pending[1]),
    .frame_number   (frame_number[1]),
    .frame_begin    (frame_begin[1]),
    .frame_skip     (frame_skip[1]),
    .raw_valid      (raw_valid[7:4]),
    .raw_ready      (raw_ready[7:4]),
    .raw_data       (raw_data[7:4]),
    .raw_sof        (raw_sof[7:4]),
    .raw_eol        (raw_eol[7:4]),
    .raw_frame      (raw_frame[7:4]),
    .frame_started  (frame_started[1])
  );

  // ---- Mesh distributor ---------------------------------------------------
  wdu_mesh_distributor u_mesh_distributor (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mesh_valid     (mesh_valid),
    .mesh_ready     (mesh_ready_register),
    .mesh_data      (mesh_data),
    .abort_starting (abort_starting),
    .eye_abort      (eye_abort),
    .abort_event    (abort_event),
    .eye_stall      (eye_stall),
    .eye_full       (eye_full),
    .point_valid    (point_valid),
    .point_ready    (point_ready),
    .point_data     (point_data)
  );

  // ---- Frame sequencer ----------------------------------------------------
  assign pixel_taken = slice_pix_valid & slice_pix_ready;
  assign pixel_first = pixel_taken & slice_pix_sof;

  wdu_frame_sequencer u_frame_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slice_busy       (busy),
    .slice_row_done   (row_done),
    .slice_frame_done (frame_done),
    .pixel_taken      (pixel_taken),
    .pixel_first      (pixel_first),
    .eye_stall        (eye_stall),
    .eye_full         (eye_full),
    .frame_pending    (frame_pending),
    .frame_number     (frame_number),
    .frame_begin      (frame_begin),
    .frame_skip       (frame_skip),
    .frame_complete   (frame_complete),
    .frame_output     (frame_output),
    .abort_starting   (abort_starting),
    .watchdog_limit   (watchdog_limit),
    .eye_abort        (eye_abort),
    .abort_event      (abort_event),
    .frames_eye       (frames_eye),
    .cycles           (cycles)
  );

  // ---- Register port and register file ------------------------------------
  wdu_register_port u_register_port (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (config_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack_register),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data)
  );

  wdu_register_file u_register_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data),
    .parity_error      (parity_error),
    .range_error       (range_error),
    .abort_event       (abort_event),
    .frames_eye        (frames_eye),
    .cycles            (cycles),
    .frame_rows_lock   (|frame_started),
    .frame_rows        (frame_rows),
    .watchdog_limit    (watchdog_limit)
  );

  // ---- Slice 0, eye 0, strip 0 --------------------------------------------
  wdu_slice u_slice0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[0]),
    .raw_ready        (raw_ready[0]),
    .raw_data         (raw_data[0]),
    .raw_sof          (raw_sof[0]),
    .raw_eol          (raw_eol[0]),
    .raw_frame        (raw_frame[0]),
    .mesh_valid       (point_valid[0]),
    .mesh_ready       (point_ready[0]),
    .mesh_data        (point_data[0]),
    .pix_valid        (slice_pix_valid[0]),
    .pix_ready        (slice_pix_ready[0]),
    .pix_rgb          (slice_pix_rgb[0]),
    .pix_sof          (slice_pix_sof[0]),
    .pix_eol          (slice_pix_eol[0]),
    .ctl_strip        (2'd0),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[0]),
    .sts_parity_error (parity_error[0]),
    .sts_range_error  (range_error[0]),
    .sts_row_done     (row_done[0]),
    .sts_frame_done   (frame_done[0]),
    .sts_busy         (busy[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_link[0])
  );

  wdu_pixel_stage u_pixel_stage0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[0]),
    .in_ready  (slice_pix_ready[0]),
    .in_rgb    (slice_pix_rgb[0]),
    .in_sof    (slice_pix_sof[0]),
    .in_eol    (slice_pix_eol[0]),
    .out_valid (stage_valid[0]),
    .out_ready (pix0_ready),
    .out_rgb   (pix0_rgb),
    .out_sof   (pix0_sof),
    .out_eol   (pix0_eol)
  );

  assign pix0_valid = stage_valid[0] && rst_n;

  // ---- Slice 1, eye 0, strip 1 --------------------------------------------
  wdu_slice u_slice1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[1]),
    .raw_ready        (raw_ready[1]),
    .raw_data         (raw_data[1]),
    .raw_sof          (raw_sof[1]),
    .raw_eol          (raw_eol[1]),
    .raw_frame        (raw_frame[1]),
    .mesh_valid       (point_valid[1]),
    .mesh_ready       (point_ready[1]),
    .mesh_data        (point_data[1]),
    .pix_valid        (slice_pix_valid[1]),
    .pix_ready        (slice_pix_ready[1]),
    .pix_rgb          (slice_pix_rgb[1]),
    .pix_sof          (slice_pix_sof[1]),
    .pix_eol          (slice_pix_eol[1]),
    .ctl_strip        (2'd1),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[0]),
    .sts_parity_error (parity_error[1]),
    .sts_range_error  (range_error[1]),
    .sts_row_done     (row_done[1]),
    .sts_frame_done   (frame_done[1]),
    .sts_busy         (busy[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_link[1])
  );

  wdu_pixel_stage u_pixel_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[1]),
    .in_ready  (slice_pix_ready[1]),
    .in_rgb    (slice_pix_rgb[1]),
    .in_sof    (slice_pix_sof[1]),
    .in_eol    (slice_pix_eol[1]),
    .out_valid (stage_valid[1]),
    .out_ready (pix1_ready),
    .out_rgb   (pix1_rgb),
    .out_sof   (pix1_sof),
    .out_eol   (pix1_eol)
  );

  assign pix1_valid = stage_valid[1] && rst_n;

  // ---- Slice 2, eye 0, strip 2 --------------------------------------------
  wdu_slice u_slice2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[2]),
    .raw_ready        (raw_ready[2]),
    .raw_data         (raw_data[2]),
    .raw_sof          (raw_sof[2]),
    .raw_eol          (raw_eol[2]),
    .raw_frame        (raw_frame[2]),
    .mesh_valid       (point_valid[2]),
    .mesh_ready       (point_ready[2]),
    .mesh_data        (point_data[2]),
    .pix_valid        (slice_pix_valid[2]),
    .pix_ready        (slice_pix_ready[2]),
    .pix_rgb          (slice_pix_rgb[2]),
    .pix_sof          (slice_pix_sof[2]),
    .pix_eol          (slice_pix_eol[2]),
    .ctl_strip        (2'd2),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[0]),
    .sts_parity_error (parity_error[2]),
    .sts_range_error  (range_error[2]),
    .sts_row_done     (row_done[2]),
    .sts_frame_done   (frame_done[2]),
    .sts_busy         (busy[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_link[2])
  );

  wdu_pixel_stage u_pixel_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[2]),
    .in_ready  (slice_pix_ready[2]),
    .in_rgb    (slice_pix_rgb[2]),
    .in_sof    (slice_pix_sof[2]),
    .in_eol    (slice_pix_eol[2]),
    .out_valid (stage_valid[2]),
    .out_ready (pix2_ready),
    .out_rgb   (pix2_rgb),
    .out_sof   (pix2_sof),
    .out_eol   (pix2_eol)
  );

  assign pix2_valid = stage_valid[2] && rst_n;

  // ---- Slice 3, eye 0, strip 3 --------------------------------------------
  wdu_slice u_slice3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[3]),
    .raw_ready        (raw_ready[3]),
    .raw_data         (raw_data[3]),
    .raw_sof          (raw_sof[3]),
    .raw_eol          (raw_eol[3]),
    .raw_frame        (raw_frame[3]),
    .mesh_valid       (point_valid[3]),
    .mesh_ready       (point_ready[3]),
    .mesh_data        (point_data[3]),
    .pix_valid        (slice_pix_valid[3]),
    .pix_ready        (slice_pix_ready[3]),
    .pix_rgb          (slice_pix_rgb[3]),
    .pix_sof          (slice_pix_sof[3]),
    .pix_eol          (slice_pix_eol[3]),
    .ctl_strip        (2'd3),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[0]),
    .sts_parity_error (parity_error[3]),
    .sts_range_error  (range_error[3]),
    .sts_row_done     (row_done[3]),
    .sts_frame_done   (frame_done[3]),
    .sts_busy         (busy[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_link[3])
  );

  wdu_pixel_stage u_pixel_stage3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[3]),
    .in_ready  (slice_pix_ready[3]),
    .in_rgb    (slice_pix_rgb[3]),
    .in_sof    (slice_pix_sof[3]),
    .in_eol    (slice_pix_eol[3]),
    .out_valid (stage_valid[3]),
    .out_ready (pix3_ready),
    .out_rgb   (pix3_rgb),
    .out_sof   (pix3_sof),
    .out_eol   (pix3_eol)
  );

  assign pix3_valid = stage_valid[3] && rst_n;

  // ---- Slice 4, eye 1, strip 0 --------------------------------------------
  wdu_slice u_slice4 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[4]),
    .raw_ready        (raw_ready[4]),
    .raw_data         (raw_data[4]),
    .raw_sof          (raw_sof[4]),
    .raw_eol          (raw_eol[4]),
    .raw_frame        (raw_frame[4]),
    .mesh_valid       (point_valid[4]),
    .mesh_ready       (point_ready[4]),
    .mesh_data        (point_data[4]),
    .pix_valid        (slice_pix_valid[4]),
    .pix_ready        (slice_pix_ready[4]),
    .pix_rgb          (slice_pix_rgb[4]),
    .pix_sof          (slice_pix_sof[4]),
    .pix_eol          (slice_pix_eol[4]),
    .ctl_strip        (2'd0),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[1]),
    .sts_parity_error (parity_error[4]),
    .sts_range_error  (range_error[4]),
    .sts_row_done     (row_done[4]),
    .sts_frame_done   (frame_done[4]),
    .sts_busy         (busy[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_out[3:0])
  );

  wdu_pixel_stage u_pixel_stage4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[4]),
    .in_ready  (slice_pix_ready[4]),
    .in_rgb    (slice_pix_rgb[4]),
    .in_sof    (slice_pix_sof[4]),
    .in_eol    (slice_pix_eol[4]),
    .out_valid (stage_valid[4]),
    .out_ready (pix4_ready),
    .out_rgb   (pix4_rgb),
    .out_sof   (pix4_sof),
    .out_eol   (pix4_eol)
  );

  assign pix4_valid = stage_valid[4] && rst_n;

  // ---- Slice 5, eye 1, strip 1 --------------------------------------------
  wdu_slice u_slice5 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[5]),
    .raw_ready        (raw_ready[5]),
    .raw_data         (raw_data[5]),
    .raw_sof          (raw_sof[5]),
    .raw_eol          (raw_eol[5]),
    .raw_frame        (raw_frame[5]),
    .mesh_valid       (point_valid[5]),
    .mesh_ready       (point_ready[5]),
    .mesh_data        (point_data[5]),
    .pix_valid        (slice_pix_valid[5]),
    .pix_ready        (slice_pix_ready[5]),
    .pix_rgb          (slice_pix_rgb[5]),
    .pix_sof          (slice_pix_sof[5]),
    .pix_eol          (slice_pix_eol[5]),
    .ctl_strip        (2'd1),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[1]),
    .sts_parity_error (parity_error[5]),
    .sts_range_error  (range_error[5]),
    .sts_row_done     (row_done[5]),
    .sts_frame_done   (frame_done[5]),
    .sts_busy         (busy[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_out[7:4])
  );

  wdu_pixel_stage u_pixel_stage5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[5]),
    .in_ready  (slice_pix_ready[5]),
    .in_rgb    (slice_pix_rgb[5]),
    .in_sof    (slice_pix_sof[5]),
    .in_eol    (slice_pix_eol[5]),
    .out_valid (stage_valid[5]),
    .out_ready (pix5_ready),
    .out_rgb   (pix5_rgb),
    .out_sof   (pix5_sof),
    .out_eol   (pix5_eol)
  );

  assign pix5_valid = stage_valid[5] && rst_n;

  // ---- Slice 6, eye 1, strip 2 --------------------------------------------
  wdu_slice u_slice6 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[6]),
    .raw_ready        (raw_ready[6]),
    .raw_data         (raw_data[6]),
    .raw_sof          (raw_sof[6]),
    .raw_eol          (raw_eol[6]),
    .raw_frame        (raw_frame[6]),
    .mesh_valid       (point_valid[6]),
    .mesh_ready       (point_ready[6]),
    .mesh_data        (point_data[6]),
    .pix_valid        (slice_pix_valid[6]),
    .pix_ready        (slice_pix_ready[6]),
    .pix_rgb          (slice_pix_rgb[6]),
    .pix_sof          (slice_pix_sof[6]),
    .pix_eol          (slice_pix_eol[6]),
    .ctl_strip        (2'd2),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[1]),
    .sts_parity_error (parity_error[6]),
    .sts_range_error  (range_error[6]),
    .sts_row_done     (row_done[6]),
    .sts_frame_done   (frame_done[6]),
    .sts_busy         (busy[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_out[11:8])
  );

  wdu_pixel_stage u_pixel_stage6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[6]),
    .in_ready  (slice_pix_ready[6]),
    .in_rgb    (slice_pix_rgb[6]),
    .in_sof    (slice_pix_sof[6]),
    .in_eol    (slice_pix_eol[6]),
    .out_valid (stage_valid[6]),
    .out_ready (pix6_ready),
    .out_rgb   (pix6_rgb),
    .out_sof   (pix6_sof),
    .out_eol   (pix6_eol)
  );

  assign pix6_valid = stage_valid[6] && rst_n;

  // ---- Slice 7, eye 1, strip 3 --------------------------------------------
  wdu_slice u_slice7 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .raw_valid        (raw_valid[7]),
    .raw_ready        (raw_ready[7]),
    .raw_data         (raw_data[7]),
    .raw_sof          (raw_sof[7]),
    .raw_eol          (raw_eol[7]),
    .raw_frame        (raw_frame[7]),
    .mesh_valid       (point_valid[7]),
    .mesh_ready       (point_ready[7]),
    .mesh_data        (point_data[7]),
    .pix_valid        (slice_pix_valid[7]),
    .pix_ready        (slice_pix_ready[7]),
    .pix_rgb          (slice_pix_rgb[7]),
    .pix_sof          (slice_pix_sof[7]),
    .pix_eol          (slice_pix_eol[7]),
    .ctl_strip        (2'd3),
    .ctl_frame_rows   (frame_rows),
    .ctl_abort        (eye_abort[1]),
    .sts_parity_error (parity_error[7]),
    .sts_range_error  (range_error[7]),
    .sts_row_done     (row_done[7]),
    .sts_frame_done   (frame_done[7]),
    .sts_busy         (busy[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_out[15:12])
  );

  wdu_pixel_stage u_pixel_stage7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (slice_pix_valid[7]),
    .in_ready  (slice_pix_ready[7]),
    .in_rgb    (slice_pix_rgb[7]),
    .in_sof    (slice_pix_sof[7]),
    .in_eol    (slice_pix_eol[7]),
    .out_valid (stage_valid[7]),
    .out_ready (pix7_ready),
    .out_rgb   (pix7_rgb),
    .out_sof   (pix7_sof),
    .out_eol   (pix7_eol)
  );

  assign pix7_valid = stage_valid[7] && rst_n;

  // ---- Scan ---------------------------------------------------------------
  // The top's own chains on scan_in[17:16] are stitched after placement.
  assign scan_out[17:16] = '0;

endmodule
