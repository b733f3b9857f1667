// ===========================================================================
// wdu_top_tb.sv
// Self-checking testbench of the warp-demosaic top
// ===========================================================================

`timescale 1ns/1ps

module wdu_top_tb;
  import wdu_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int STREAMS      = 8;
  localparam int ROW_PIXELS   = 960;
  localparam int ROW_BEATS    = 960;
  localparam int MESH_COLUMNS = 121;
  localparam int MAX_ROWS     = 128;
  localparam int MAX_FRAMES   = 16;
  localparam int REPORT_LIMIT = 12;
  localparam int REG_TIMEOUT  = 400;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_FRAME_ROWS  = 16'h0004;
  localparam logic [15:0] ADDR_WATCHDOG    = 16'h0008;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES_EYE0 = 16'h0010;
  localparam logic [15:0] ADDR_FRAMES_EYE1 = 16'h0014;
  localparam logic [15:0] ADDR_CYCLES      = 16'h0020;

  localparam logic [31:0] ID_VALUE         = 32'h5744_0101;
  localparam logic [31:0] FRAME_ROWS_RESET = 32'd3840;
  localparam logic [31:0] WATCHDOG_RESET   = 32'h0010_0000;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SLOW   = 2;
  localparam int READY_LOW    = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns = 1.0;
  logic   clk       = 1'b0;
  logic   cfg_clk   = 1'b0;
  longint cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The configuration clock starts 3.37 ns late, so its edges keep a
  // fractional phase to the core clock edges.
  initial begin
    #3.37;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n      = 1'b1;
  logic         cfg_rst_n  = 1'b1;
  logic [1:0]   cam_valid  = '0;
  logic [1:0]   cam_ready;
  logic [47:0]  cam_data [2];
  logic [1:0]   cam_sof    = '0;
  logic [1:0]   cam_eol    = '0;
  logic [7:0]   pix_valid;
  logic [7:0]   pix_ready  = '0;
  logic [29:0]  pix_rgb [8];
  logic [7:0]   pix_sof;
  logic [7:0]   pix_eol;
  logic         mesh_valid = 1'b0;
  logic         mesh_ready;
  logic [127:0] mesh_data  = '0;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [15:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [17:0]  scan_out;

  initial begin
    cam_data[0] = '0;
    cam_data[1] = '0;
  end

  wdu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cam0_valid (cam_valid[0]),
    .cam0_ready (cam_ready[0]),
    .cam0_data  (cam_data[0]),
    .cam0_sof   (cam_sof[0]),
    .cam0_eol   (cam_eol[0]),
    .cam1_valid (cam_valid[1]),
    .cam1_ready (cam_ready[1]),
    .cam1_data  (cam_data[1]),
    .cam1_sof   (cam_sof[1]),
    .cam1_eol   (cam_eol[1]),
    .pix0_valid (pix_valid[0]),
    .pix0_ready (pix_ready[0]),
    .pix0_rgb   (pix_rgb[0]),
    .pix0_sof   (pix_sof[0]),
    .pix0_eol   (pix_eol[0]),
    .pix1_valid (pix_valid[1]),
    .pix1_ready (pix_ready[1]),
    .pix1_rgb   (pix_rgb[1]),
    .pix1_sof   (pix_sof[1]),
    .pix1_eol   (pix_eol[1]),
    .pix2_valid (pix_valid[2]),
    .pix2_ready (pix_ready[2]),
    .pix2_rgb   (pix_rgb[2]),
    .pix2_sof   (pix_sof[2]),
    .pix2_eol   (pix_eol[2]),
    .pix3_valid (pix_valid[3]),
    .pix3_ready (pix_ready[3]),
    .pix3_rgb   (pix_rgb[3]),
    .pix3_sof   (pix_sof[3]),
    .pix3_eol   (pix_eol[3]),
    .pix4_valid (pix_valid[4]),
    .pix4_ready (pix_ready[4]),
    .pix4_rgb   (pix_rgb[4]),
    .pix4_sof   (pix_sof[4]),
    .pix4_eol   (pix_eol[4]),
    .pix5_valid (pix_valid[5]),
    .pix5_ready (pix_ready[5]),
    .pix5_rgb   (pix_rgb[5]),
    .pix5_sof   (pix_sof[5]),
    .pix5_eol   (pix_eol[5]),
    .pix6_valid (pix_valid[6]),
    .pix6_ready (pix_ready[6]),
    .pix6_rgb   (pix_rgb[6]),
    .pix6_sof   (pix_sof[6]),
    .pix6_eol   (pix_eol[6]),
    .pix7_valid (pix_valid[7]),
    .pix7_ready (pix_ready[7]),
    .pix7_rgb   (pix_rgb[7]),
    .pix7_sof   (pix_sof[7]),
    .pix7_eol   (pix_eol[7]),
    .mesh_valid (mesh_valid),
    .mesh_ready (mesh_ready),
    .mesh_data  (mesh_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings and results
  // ==========================================================================
  string  test_name     = "workload";
  string  variant       = "";
  int     seed          = 1;
  int     frame_rows    = 32;
  int     data_seed     = 1;
  longint cycle_limit   = 64'd4_000_000;
  int     errors        = 0;
  string  first_failure = "";

  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL t=%0t cycle=%0d: %s", $time, cycle, message);
  endfunction

  task automatic end_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("first failure: %s", first_failure);
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Bench watchdog
  always @(posedge clk)
    if (cycle == cycle_limit) begin
      fail($sformatf("bench watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      end_run();
    end

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  wdu_mesh mesh_table [MAX_FRAMES][2];

  bit  traffic_stop        = 0;
  int  cam_started [2]     = '{0, 0};
  int  cam_done [2]        = '{0, 0};
  int  cam_gap_percent     = 0;
  int  frame_blank         = 16;
  int  mesh_started        = 0;
  int  mesh_gap_percent    = 0;
  int  mesh_hole_percent   = 0;
  bit  mesh_shuffle        = 0;
  int  mesh_first_eye      = 0;
  int  mesh_pause_column   = -1;
  int  mesh_pause_cycles   = 0;
  int  drivers_running     = 0;
  int  camera_one_resume   = 0;
  longint camera_one_end     = 0;
  longint cam_stop_cycle [2] = '{0, 0};
  longint cam_sof_cycle [2][MAX_FRAMES];
  int     cam_ended [2]      = '{0, 0};

  // A camera frame's index counts camera frame periods, as its number in
  // the raw distributor does. A skipped period keeps its index and sends
  // no frame.
  bit  cam_skipped [2][MAX_FRAMES];

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  bit     monitors_on               = 0;
  bit     in_frame [STREAMS]        = '{default: 0};
  int     pos_u [STREAMS]           = '{default: 0};
  int     pos_v [STREAMS]           = '{default: 0};
  int     frame_mesh [STREAMS]      = '{default: 0};
  int     frame_cam [STREAMS]       = '{default: 0};
  int     last_mesh [STREAMS]       = '{default: -1};
  int     last_cam [STREAMS]        = '{default: -1};
  int     frames_done [STREAMS]     = '{default: 0};
  int     frames_cut [STREAMS]      = '{default: 0};
  int     rows_total [STREAMS]      = '{default: 0};
  longint pixels_seen [STREAMS]     = '{default: 0};
  bit     range_seen [STREAMS]      = '{default: 0};
  longint frame_first [STREAMS]     = '{default: 0};
  longint frame_cycles [STREAMS]    = '{default: 0};
  longint frame_ends [STREAMS][MAX_FRAMES];
  int     done_mesh [STREAMS][MAX_FRAMES];
  longint row_first [STREAMS][MAX_ROWS];
  longint row_last [STREAMS][MAX_ROWS];
  int     frames_started [STREAMS]  = '{default: 0};
  int     start_mesh [STREAMS][MAX_FRAMES];
  int     start_cam [STREAMS][MAX_FRAMES];
  longint start_cycle [STREAMS][MAX_FRAMES];
  int     ready_mode [STREAMS]      = '{default: READY_ALWAYS};
  int     ready_percent             = 100;
  bit     resync_eye [2]            = '{0, 0};
  bit     cut_allowed_eye [2]       = '{0, 0};
  bit     expect_clean_range        = 0;
  int     lead_max [2]              = '{0, 0};
  int     hold_stream               = -1;
  bit     hold_crossed              = 0;
  int     pixel_faults [STREAMS]    = '{default: 0};
  longint eye_last_pixel [2]        = '{0, 0};
  longint eye_gap_max [2]           = '{0, 0};
  longint eye_gap_end [2]           = '{0, 0};
  int     fault_stream              = -1;

  // ==========================================================================
  // Expected pixels
  // ==========================================================================
  // The same arithmetic as expected_pixel of the model, with the column
  // sums and the write cap kept per output row and the raw samples kept per
  // camera row, which makes the check many times faster. Every
  // CROSS_CHECK-th pixel and every first pixel of a frame is also taken from
  // expected_pixel itself.
  localparam int CROSS_CHECK = 31;

  logic [11:0] raw_cache [2][4][MAX_ROWS][IMAGE_COLUMNS];
  bit          raw_row_ready [2][4][MAX_ROWS];
  int          raw_cache_frame [2][4] = '{default: '{default: -1}};
  int          raw_cache_seed [2][4]  = '{default: '{default: -1}};
  wdu_mesh     row_mesh [STREAMS];
  int          row_index [STREAMS] = '{default: -1};
  int          row_cap [STREAMS]   = '{default: 0};
  longint      row_cx [STREAMS][31];
  longint      row_cy [STREAMS][31];

  // Fills camera row `row` of frame `frame` into the cache and gives its slot
  function automatic int cache_row(int eye, int frame, int row);
    int slot;
    slot = frame % 4;
    if (raw_cache_frame[eye][slot] != frame || raw_cache_seed[eye][slot] != data_seed) begin
      raw_cache_frame[eye][slot] = frame;
      raw_cache_seed[eye][slot]  = data_seed;
      for (int r = 0; r < MAX_ROWS; r++)
        raw_row_ready[eye][slot][r] = 0;
    end
    if (!raw_row_ready[eye][slot][row]) begin
      for (int c = 0; c < IMAGE_COLUMNS; c++)
        raw_cache[eye][slot][row][c] = 12'(raw_sample(data_seed, eye, frame, row, c));
      raw_row_ready[eye][slot][row] = 1;
    end
    return slot;
  endfunction

  function automatic void prepare_row(wdu_mesh mesh, int k, int v);
    int strip;
    strip        = k % 4;
    row_mesh[k]  = mesh;
    row_index[k] = v;
    row_cap[k]   = write_cap(mesh, strip, v);
    for (int c = 0; c < 31; c++) begin
      row_cx[k][c] = column_interp(mesh, 30 * strip + c, v, 0);
      row_cy[k][c] = column_interp(mesh, 30 * strip + c, v, 1);
    end
  endfunction

  function automatic void fast_pixel(wdu_mesh mesh, int k, int frame, int u, int v,
                                     output int rgb, output bit range_error);
    int eye;
    int strip;
    int frame_rows;
    int i;
    int a;
    int x;
    int y;
    int x0;
    int y0;
    int row;
    int slot;
    int column;
    int columns [6];
    int window [6][6];
    eye         = k / 4;
    strip       = k % 4;
    frame_rows  = mesh.frame_rows;
    range_error = 0;
    if (row_mesh[k] != mesh || row_index[k] != v)
      prepare_row(mesh, k, v);
    i = u >> 5;
    a = u & 31;
    x = int'((row_cx[k][i] * (32 - a) + row_cx[k][i + 1] * a) >>> 10);
    y = int'((row_cy[k][i] * (32 - a) + row_cy[k][i + 1] * a) >>> 10);

    clamp_position(strip, frame_rows, x, y, range_error);

    x0 = x >>> 10;
    y0 = y >>> 10;
    for (int wc = 0; wc < 6; wc++)
      columns[wc] = reflect(x0 - 2 + wc, IMAGE_COLUMNS);
    for (int wr = 0; wr < 6; wr++) begin
      row = reflect(y0 - 2 + wr, frame_rows);
      if (row > row_cap[k]) begin
        row = row_cap[k];
        range_error = 1;
      end
      slot = cache_row(eye, frame, row);
      for (int wc = 0; wc < 6; wc++) begin
        column = columns[wc];
        window[wr][wc] = int'(raw_cache[eye][slot][row][column]);
      end
    end
    rgb = window_pixel(window, x0, y0, (x >> 5) & 31, (y >> 5) & 31);
  endfunction

  function automatic void reference_pixel(int k, int mesh_frame, int camera, int u, int v,
                                          output int rgb, output bit range_error);
    int model_rgb;
    bit model_range;
    fast_pixel(mesh_table[mesh_frame][k / 4], k, camera, u, v, rgb, range_error);
    if (pixels_seen[k] % CROSS_CHECK == 0 || (u == 0 && v == 0)) begin
      expected_pixel(mesh_table[mesh_frame][k / 4], data_seed, k / 4, camera, k % 4, u, v, model_rgb, model_range);
      if (model_rgb != rgb || model_range != range_error)
        fail($sformatf("stream %0d u %0d v %0d: the bench's fast path gives %h/%b, the model %h/%b",
                       k, u, v, rgb, range_error, model_rgb, model_range));
    end
  endfunction

  // ==========================================================================
  // Pixel streams
  // ==========================================================================
  function automatic void restart_monitors();
    for (int k = 0; k < STREAMS; k++) begin
      in_frame[k]       = 0;
      pos_u[k]          = 0;
      pos_v[k]          = 0;
      last_mesh[k]      = -1;
      last_cam[k]       = -1;
      frames_done[k]    = 0;
      frames_started[k] = 0;
      rows_total[k]     = 0;
      range_seen[k]     = 0;
      frame_cycles[k]   = 0;
    end
  endfunction

  // First camera frame after frame `after` that was not skipped
  function automatic int next_camera(int eye, int after);
    int c;
    c = after + 1;
    while (c < MAX_FRAMES && cam_skipped[eye][c])
      c++;
    return c;
  endfunction

  // Smallest camera frame after the last one used whose number matches the
  // tag. The number of camera frame c is c mod 4, skipped periods included.
  function automatic int matching_camera(int k, int mesh_frame);
    int eye;
    eye = k / 4;
    for (int c = last_cam[k] + 1; c < cam_started[eye]; c++)
      if (!(c < MAX_FRAMES && cam_skipped[eye][c]) && (c % 4) == (mesh_frame % 4))
        return c;
    return -1;
  endfunction

  // Finds the camera and mesh frame, among those sent, whose pixel (0,0) a
  // stream sent as rgb
  function automatic bit find_pairing(int k, logic [29:0] rgb, output int mesh, output int camera);
    int eye;
    int expected;
    bit range_error;
    eye    = k / 4;
    mesh   = -1;
    camera = -1;
    for (int m = 0; m < mesh_started && m < MAX_FRAMES; m++)
      for (int c = 0; c < cam_started[eye] && c < MAX_FRAMES; c++) begin
        if (cam_skipped[eye][c])
          continue;
        expected_pixel(mesh_table[m][eye], data_seed, eye, c, k % 4, 0, 0, expected, range_error);
        if (rgb === 30'(expected)) begin
          mesh   = m;
          camera = c;
          return 1;
        end
      end
    return 0;
  endfunction

  // Picks the mesh and camera frame of a new output frame. After an abort the
  // slice may pair any later mesh frame with the camera frame of the same
  // number, so the first pixel chooses among those pairings.
  //
  // A first pixel that belongs to another pairing than the expected one is
  // reported once, and the stream's pixels are then checked against it.
  function automatic void choose_frame(int k, logic [29:0] rgb);
    int eye;
    int strip;
    int mesh;
    int camera;
    int expected;
    bit range_error;
    eye   = k / 4;
    strip = k % 4;

    if (!resync_eye[eye]) begin
      frame_mesh[k] = last_mesh[k] + 1;
      frame_cam[k]  = next_camera(eye, last_cam[k]);
      if (frame_mesh[k] >= mesh_started || frame_mesh[k] >= MAX_FRAMES) begin
        fail($sformatf("stream %0d: frame start before mesh frame %0d was sent", k, frame_mesh[k]));
        frame_mesh[k] = maximum(last_mesh[k], 0);
      end
      if (frame_cam[k] >= cam_started[eye])
        fail($sformatf("stream %0d: frame start before camera %0d frame %0d was sent", k, eye, frame_cam[k]));
      expected_pixel(mesh_table[frame_mesh[k]][eye], data_seed, eye, frame_cam[k], strip, 0, 0, expected, range_error);
      if (rgb !== 30'(expected) && find_pairing(k, rgb, mesh, camera)) begin
        fail($sformatf("stream %0d: frame after mesh %0d, camera %0d is camera frame %0d with mesh frame %0d, expected camera frame %0d with mesh frame %0d (rule: frames follow in order)",
                       k, last_mesh[k], last_cam[k], camera, mesh, frame_cam[k], frame_mesh[k]));
        frame_mesh[k] = mesh;
        frame_cam[k]  = camera;
      end
      return;
    end

    for (int m = last_mesh[k] + 1; m < mesh_started && m < MAX_FRAMES && m <= last_mesh[k] + 8; m++) begin
      camera = matching_camera(k, m);
      if (camera < 0)
        continue;
      expected_pixel(mesh_table[m][eye], data_seed, eye, camera, strip, 0, 0, expected, range_error);
      if (rgb === 30'(expected)) begin
        frame_mesh[k] = m;
        frame_cam[k]  = camera;
        return;
      end
    end

    if (find_pairing(k, rgb, mesh, camera)) begin
      fail($sformatf("stream %0d: frame after mesh %0d, camera %0d is camera frame %0d with mesh frame %0d, not a later pair of equal numbers (rule: frame pairing)",
                     k, last_mesh[k], last_cam[k], camera, mesh));
      frame_mesh[k] = mesh;
      frame_cam[k]  = camera;
      return;
    end
    frame_mesh[k] = minimum(last_mesh[k] + 1, maximum(mesh_started - 1, 0));
    frame_cam[k]  = matching_camera(k, frame_mesh[k]);
    fail($sformatf("stream %0d: frame start (0,0) rgb %h matches no mesh and camera frame of equal number after mesh %0d, camera %0d (rule: frame pairing)",
                   k, rgb, last_mesh[k], last_cam[k]));
    if (frame_cam[k] < 0)
      frame_cam[k] = next_camera(eye, last_cam[k]);
  endfunction

  function automatic void update_lead(int eye);
    int low;
    int high;
    low  = rows_total[4 * eye];
    high = low;
    for (int strip = 1; strip < 4; strip++) begin
      low  = minimum(low, rows_total[4 * eye + strip]);
      high = maximum(high, rows_total[4 * eye + strip]);
    end
    if (high - low > lead_max[eye])
      lead_max[eye] = high - low;
  endfunction

  function automatic void take_pixel(int k, logic [29:0] rgb, logic sof, logic eol);
    int eye;
    int strip;
    int u;
    int v;
    int expected;
    bit range_error;
    eye   = k / 4;
    strip = k % 4;

    if ($isunknown({sof, eol}))
      fail($sformatf("stream %0d: pix_sof %b pix_eol %b unknown at (%0d,%0d)", k, sof, eol, pos_u[k], pos_v[k]));
    if (sof === 1'b1) begin
      if (in_frame[k]) begin
        if (cut_allowed_eye[eye])
          frames_cut[k]++;
        else
          fail($sformatf("stream %0d: pix_sof at (%0d,%0d) inside frame (mesh %0d) (rule: sof at pixel (0,0) only)",
                         k, pos_u[k], pos_v[k], frame_mesh[k]));
      end
      choose_frame(k, rgb);
      last_mesh[k]   = frame_mesh[k];
      last_cam[k]    = frame_cam[k];
      in_frame[k]    = 1;
      pos_u[k]       = 0;
      pos_v[k]       = 0;
      frame_first[k] = cycle;
      if (frames_started[k] < MAX_FRAMES) begin
        start_mesh[k][frames_started[k]]  = frame_mesh[k];
        start_cam[k][frames_started[k]]   = frame_cam[k];
        start_cycle[k][frames_started[k]] = cycle;
      end
      frames_started[k]++;
    end
    else if (!in_frame[k]) begin
      fail($sformatf("stream %0d: pixel %h without pix_sof outside a frame (rule: sof at pixel (0,0))", k, rgb));
      return;
    end

    if (eye_last_pixel[eye] > 0 && cycle - eye_last_pixel[eye] > eye_gap_max[eye]) begin
      eye_gap_max[eye] = cycle - eye_last_pixel[eye];
      eye_gap_end[eye] = cycle;
    end
    eye_last_pixel[eye] = cycle;

    u = pos_u[k];
    v = pos_v[k];
    reference_pixel(k, frame_mesh[k], frame_cam[k], u, v, expected, range_error);
    range_seen[k] |= range_error;
    pixels_seen[k]++;

    // The flipped ring words reach at most columns 0 to 15 and rows 0 to 3
    if (rgb !== 30'(expected)) begin
      pixel_faults[k]++;
      if (!(k == fault_stream && frames_done[k] == 0 && u < 24 && v < 8))
        fail($sformatf("stream %0d mesh %0d camera %0d u %0d v %0d: expected %h got %h (rule: pixel value)",
                       k, frame_mesh[k], frame_cam[k], u, v, expected, rgb));
    end
    if (expect_clean_range && range_error)
      fail($sformatf("stream %0d u %0d v %0d: the mesh clamps (rule: unclamped workload)", k, u, v));
    if (eol !== (u == ROW_PIXELS - 1))
      fail($sformatf("stream %0d u %0d v %0d: pix_eol %b (rule: eol at u = 959)", k, u, v, eol));

    if (u == 0 && v < MAX_ROWS)
      row_first[k][v] = cycle;
    if (k == hold_stream && frames_done[k] == 0 && u == 0 && v == frame_rows - 20)
      ready_mode[k] = READY_SLOW;

    if (u == ROW_PIXELS - 1) begin
      if (v < MAX_ROWS)
        row_last[k][v] = cycle;
      rows_total[k]++;
      update_lead(eye);
      pos_u[k] = 0;
      pos_v[k] = v + 1;
      if (v == frame_rows - 1) begin
        in_frame[k]     = 0;
        frames_done[k]++;
        frame_cycles[k] = cycle - frame_first[k];
        if (frames_done[k] <= MAX_FRAMES) begin
          frame_ends[k][frames_done[k] - 1] = cycle;
          done_mesh[k][frames_done[k] - 1]  = frame_mesh[k];
        end
        if (k == hold_stream && frames_done[k] == 1) begin
          ready_mode[k] = READY_ALWAYS;
          hold_crossed  = cam_started[eye] >= 2;
        end
      end
    end
    else begin
      pos_u[k] = u + 1;
    end
  endfunction

  // ---- Core ports in reset ------------------------------------------------
  // While rst_n is low, no port may take part in a transfer.
  function automatic void check_quiet_core();
    for (int e = 0; e < 2; e++)
      if (cam_valid[e] === 1'b1 && cam_ready[e] !== 1'b0)
        fail($sformatf("camera %0d handshake while rst_n is low (rule: no transfer in reset)", e));
    if (mesh_valid === 1'b1 && mesh_ready !== 1'b0)
      fail("mesh handshake while rst_n is low (rule: no transfer in reset)");
    for (int k = 0; k < STREAMS; k++)
      if (pix_valid[k] !== 1'b0 && pix_ready[k] === 1'b1)
        fail($sformatf("pixel stream %0d handshake while rst_n is low (rule: no transfer in reset)", k));
  endfunction

  function automatic void check_known_core();
    if ($isunknown(cam_ready))
      fail($sformatf("cam_ready unknown (%b) out of reset", cam_ready));
    if ($isunknown(mesh_ready))
      fail("mesh_ready unknown out of reset");
    if ($isunknown(pix_valid))
      fail($sformatf("pix_valid unknown (%b) out of reset", pix_valid));
  endfunction

  always @(posedge clk) begin
    if (monitors_on) begin
      if (rst_n !== 1'b1) begin
        check_quiet_core();
      end
      else begin
        check_known_core();
        for (int k = 0; k < STREAMS; k++)
          if (pix_valid[k] === 1'b1 && pix_ready[k] === 1'b1)
            take_pixel(k, pix_rgb[k], pix_sof[k], pix_eol[k]);
      end
    end
  end

  // ---- Pixel ready ----------------------------------------------------------
  always @(posedge clk) begin
    for (int k = 0; k < STREAMS; k++) begin
      case (ready_mode[k])
        READY_RANDOM: pix_ready[k] <= chance(ready_percent);
        READY_SLOW:   pix_ready[k] <= (cycle % 4) != 0;
        READY_LOW:    pix_ready[k] <= 1'b0;
        default:      pix_ready[k] <= 1'b1;
      endcase
    end
  end

  // ---- Configuration port in reset ------------------------------------------
  always @(posedge cfg_clk) begin
    if (monitors_on && cfg_rst_n !== 1'b1 && reg_ack !== 1'b0)
      fail("reg_ack high while cfg_rst_n is low (rule: no transfer in reset)");
    if (monitors_on && cfg_rst_n === 1'b1 && $isunknown(reg_ack))
      fail("reg_ack unknown out of reset");
  end

  always @(negedge cfg_rst_n)
    if (monitors_on) begin
      #0.01;
      if (reg_ack !== 1'b0)
        fail("reg_ack not dropped at once by cfg_rst_n (rule: configuration reset)");
    end

  // ==========================================================================
  // Camera driver
  // ==========================================================================
  // Inputs change at the falling clock edge and transfers are seen at the
  // rising edge. One of the simulators commits non-blocking assignments of
  // suspended task processes early, so the drivers use blocking ones.

  // Sends one frame of camera eye, stopping before row stop_row if that is
  // not negative. The frame takes the number of frames started so far.
  task automatic camera_send(int eye, int stop_row);
    int frame;
    frame = cam_started[eye];
    for (int row = 0; row < frame_rows; row++) begin
      if (row == stop_row) begin
        cam_stop_cycle[eye] = cycle;
        break;
      end
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        @(negedge clk);
        if (traffic_stop)
          return;
        cam_valid[eye] = 1'b1;
        cam_data[eye]  = raw_beat(data_seed, eye, frame, row, beat);
        cam_sof[eye]   = (row == 0 && beat == 0);
        cam_eol[eye]   = (beat == ROW_BEATS - 1);
        do
          @(posedge clk);
        while (cam_ready[eye] !== 1'b1 && !traffic_stop);
        if (traffic_stop)
          return;
        if (row == 0 && beat == 0) begin
          if (frame < MAX_FRAMES)
            cam_sof_cycle[eye][frame] = cycle;
          cam_started[eye] = frame + 1;
        end
        if (row == frame_rows - 1 && beat == ROW_BEATS - 1)
          cam_ended[eye] = frame + 1;
        if (cam_gap_percent > 0 && chance(cam_gap_percent))
          camera_idle(eye, 1 + next_random() % 4);
      end
    end
    camera_idle(eye, 0);
  endtask

  task automatic camera_idle(int eye, int cycles);
    @(negedge clk);
    if (traffic_stop)
      return;
    cam_valid[eye] = 1'b0;
    cam_sof[eye]   = 1'b0;
    cam_eol[eye]   = 1'b0;
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic camera_run(int eye, int frames);
    drivers_running++;
    for (int f = 0; f < frames && !traffic_stop; f++) begin
      camera_send(eye, -1);
      for (int i = 0; i < frame_blank && !traffic_stop; i++)
        @(posedge clk);
    end
    cam_done[eye] = 1;
    drivers_running--;
  endtask

  // ==========================================================================
  // Mesh driver
  // ==========================================================================
  task automatic mesh_beat(logic [127:0] beat);
    @(negedge clk);
    if (traffic_stop)
      return;
    mesh_valid = 1'b1;
    mesh_data  = beat;
    do
      @(posedge clk);
    while (mesh_ready !== 1'b1 && !traffic_stop);
    if (traffic_stop)
      return;
    if (mesh_gap_percent > 0 && chance(mesh_gap_percent))
      mesh_idle(1 + next_random() % 3);
  endtask

  task automatic mesh_idle(int cycles);
    @(negedge clk);
    if (traffic_stop)
      return;
    mesh_valid = 1'b0;
    repeat (cycles)
      @(posedge clk);
  endtask

  // Eye 0's point of mesh row 0 and column mesh_pause_column in frame 0
  function automatic bit pause_slot(logic [63:0] slot);
    return mesh_pause_column >= 0 && slot[62] == 1'b0 && slot[61:60] == 2'd0
           && slot[59:53] == 7'd0 && int'(slot[52:46]) == mesh_pause_column;
  endfunction

  // Sends both eyes' points of mesh rows first to last of frame f, two to a
  // response. The stream pauses once ahead of the point that pause_slot
  // picks.
  task automatic mesh_send_rows(int f, int first, int last);
    int          pick;
    logic [63:0] slots [$];
    logic [63:0] slot;
    logic [127:0] beat;
    for (int r = first; r <= last && !traffic_stop; r++) begin
      slots.delete();
      for (int e = 0; e < 2; e++) begin
        int eye;
        eye = e ^ mesh_first_eye;
        for (int c = 0; c < MESH_COLUMNS; c++)
          slots.push_back(mesh_table[f][eye].top_slot(eye, f, r, c));
      end
      if (mesh_shuffle)
        for (int i = slots.size() - 1; i > 0; i--) begin
          pick        = next_random() % (i + 1);
          slot        = slots[i];
          slots[i]    = slots[pick];
          slots[pick] = slot;
        end
      while (slots.size() > 0 && !traffic_stop) begin
        if (pause_slot(slots[0])) begin
          mesh_idle(mesh_pause_cycles);
          mesh_pause_column = -1;
        end

        beat = '0;
        if (mesh_hole_percent > 0 && chance(mesh_hole_percent)) begin
          beat[127:64] = slots.pop_front();
        end
        else begin
          beat[63:0] = slots.pop_front();
          if (slots.size() > 0 && !pause_slot(slots[0]) && !(mesh_hole_percent > 0 && chance(mesh_hole_percent)))
            beat[127:64] = slots.pop_front();
        end
        if (r == 0 && mesh_started <= f)
          mesh_started = f + 1;
        mesh_beat(beat);
      end
    end
  endtask

  task automatic mesh_send(int f);
    mesh_send_rows(f, 0, frame_rows / 32);
  endtask

  task automatic mesh_run(int first, int frames);
    drivers_running++;
    for (int f = first; f < first + frames && !traffic_stop; f++)
      mesh_send(f);
    mesh_idle(0);
    drivers_running--;
  endtask

  // ==========================================================================
  // Register port driver
  // ==========================================================================
  task automatic reg_drive(bit write, logic [15:0] address, logic [31:0] data);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
  endtask

  task automatic reg_start(bit write, logic [15:0] address, logic [31:0] data);
    @(negedge cfg_clk);
    reg_drive(write, address, data);
  endtask

  // Waits for reg_ack, takes the read data and completes the handshake
  task automatic reg_finish(output logic [31:0] data, output bit acked);
    int waited;
    waited = 0;
    acked  = 0;
    data   = '0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register access to %h not acknowledged in %0d cfg_clk cycles", reg_addr, REG_TIMEOUT));
      @(negedge cfg_clk);
      reg_req = 1'b0;
      return;
    end
    acked = 1;
    data  = reg_rdata;
    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack for %h did not fall after reg_req fell", reg_addr));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          acked;
    reg_start(1'b1, address, data);
    reg_finish(ignored, acked);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_start(1'b0, address, '0);
    reg_finish(data, acked);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %h (%s): expected %h got %h", address, what, expected, data));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================
  // Both resets start high and fall before the first clock edge, so that
  // the asynchronous assertion acts on the synchronizers at once.
  task automatic power_up();
    #0.2;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (20)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    monitors_on = 1;
    repeat (8)
      @(posedge clk);
  endtask

  task automatic configure(int rows, logic [31:0] watchdog);
    frame_rows = rows;
    reg_write(ADDR_FRAME_ROWS, rows);
    reg_expect(ADDR_FRAME_ROWS, rows, "FRAME_ROWS as written");
    reg_write(ADDR_WATCHDOG, watchdog);
  endtask

  function automatic wdu_mesh identity_mesh(int shift_x, int shift_y);
    wdu_mesh mesh;
    mesh = new(frame_rows);
    mesh.identity(shift_x, shift_y);
    return mesh;
  endfunction

  // Identity moved by less than a pixel in both directions, which differs
  // with the eye and the frame and never clamps
  function automatic wdu_mesh nudged_mesh(int eye, int f);
    return identity_mesh(96 + 280 * ((f + 2 * eye) % 4), 40 + 310 * ((f + eye) % 3));
  endfunction

  // Nudged mesh moved 17 columns east from each frame to the next, past the
  // next raw tile, so that pixel (0,0) of every strip tells the mesh frame.
  // The move repeats every four frames, since 68 columns would take a
  // strip's last pixels beyond its raw columns. It eases off by 6 columns a
  // mesh column towards the east edge, and mesh column 119 keeps 2 of them,
  // so that strip 3's last pixel is not clamped.
  function automatic wdu_mesh stepped_mesh(int eye, int f);
    wdu_mesh mesh;
    int      move;
    mesh = nudged_mesh(eye, f);
    for (int c = 0; c < MESH_COLUMNS; c++) begin
      move = minimum(17 * (f % 4), maximum(6 * (MESH_COLUMNS - 1 - c) - 4, 0));
      for (int r = 0; r < mesh.mesh_rows(); r++)
        mesh.px[c][r] += move * 1024;
    end
    return mesh;
  endfunction

  // Rows that rise from west to east where the original falls
  function automatic wdu_mesh mirror_mesh(wdu_mesh source);
    wdu_mesh mesh;
    mesh = new(source.frame_rows);
    for (int c = 0; c < MESH_COLUMNS; c++)
      for (int r = 0; r < source.frame_rows / 32 + 1; r++) begin
        mesh.px[c][r] = source.px[c][r];
        mesh.py[c][r] = source.py[MESH_COLUMNS - 1 - c][r];
      end
    return mesh;
  endfunction

  task automatic start_traffic(int frames);
    cam_started = '{0, 0};
    cam_done    = '{0, 0};
    mesh_started = 0;
    fork
      camera_run(0, frames);
      camera_run(1, frames);
      mesh_run(0, frames);
    join_none
    #0;
  endtask

  function automatic int eye_frames(int eye);
    int count;
    count = frames_done[4 * eye];
    for (int strip = 1; strip < 4; strip++)
      count = minimum(count, frames_done[4 * eye + strip]);
    return count;
  endfunction

  function automatic int fewest_rows();
    int rows;
    rows = rows_total[0];
    for (int k = 1; k < STREAMS; k++)
      rows = minimum(rows, rows_total[k]);
    return rows;
  endfunction

  task automatic wait_rows(int rows, longint limit, string what);
    longint start;
    start = cycle;
    while (fewest_rows() < rows && cycle - start < limit)
      @(posedge clk);
    if (fewest_rows() < rows)
      fail($sformatf("the slowest stream sent %0d of %0d rows in %0d cycles (%s)", fewest_rows(), rows, limit, what));
  endtask

  task automatic wait_eye_frames(int eye, int frames, longint limit, string what);
    longint start;
    start = cycle;
    while (eye_frames(eye) < frames && cycle - start < limit)
      @(posedge clk);
    if (eye_frames(eye) < frames)
      fail($sformatf("eye %0d finished %0d of %0d frames in %0d cycles (%s)", eye, eye_frames(eye), frames, limit, what));
  endtask

  // Output frame n of stream k is camera frame and mesh frame number
  function automatic void check_pairing(int k, int n, int number, string rule);
    $display("stream %0d output frame %0d: camera frame %0d with mesh frame %0d", k, n, start_cam[k][n], start_mesh[k][n]);
    if (start_cam[k][n] != number || start_mesh[k][n] != number)
      fail($sformatf("stream %0d output frame %0d is camera frame %0d with mesh frame %0d, expected camera frame %0d with mesh frame %0d (rule: %s)",
                     k, n, start_cam[k][n], start_mesh[k][n], number, number, rule));
  endfunction

  // Every stream of the eye has started count frames and sent at least
  // rows rows of the last of them
  function automatic bit eye_started(int eye, int count, int rows);
    for (int k = 4 * eye; k < 4 * eye + 4; k++) begin
      if (frames_started[k] < count)
        return 0;
      if (frames_started[k] == count && in_frame[k] && pos_v[k] < rows)
        return 0;
    end
    return 1;
  endfunction

  task automatic wait_eye_started(int eye, int count, int rows, longint limit, string what);
    longint start;
    start = cycle;
    while (!eye_started(eye, count, rows) && cycle - start < limit)
      @(posedge clk);
    if (!eye_started(eye, count, rows))
      fail($sformatf("eye %0d: not every stream sent %0d rows of its output frame %0d in %0d cycles (%s)",
                     eye, rows, count - 1, limit, what));
  endtask

  // Last pixel of output frame n of the eye at the ports, 0 while a stream
  // has not finished it
  function automatic longint eye_frame_end(int eye, int n);
    longint last;
    last = 0;
    for (int k = 4 * eye; k < 4 * eye + 4; k++) begin
      if (frames_done[k] <= n)
        return 0;
      last = (frame_ends[k][n] > last) ? frame_ends[k][n] : last;
    end
    return last;
  endfunction

  // First pixel of output frame n of the eye at the ports
  function automatic longint eye_frame_start(int eye, int n);
    longint first;
    first = -1;
    for (int k = 4 * eye; k < 4 * eye + 4; k++)
      if (frames_started[k] > n && (first < 0 || start_cycle[k][n] < first))
        first = start_cycle[k][n];
    return first;
  endfunction

  function automatic logic [31:0] expected_range_bits();
    logic [31:0] bits;
    bits = '0;
    for (int k = 0; k < STREAMS; k++)
      bits[8 + k] = range_seen[k];
    return bits;
  endfunction

  // Checks STATUS against the expected bits outside ignore
  task automatic check_status(logic [31:0] expected, logic [31:0] ignore, string what);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    $display("STATUS %h (expected %h, ignoring %h) %s", status, expected, ignore, what);
    if ((status & ~ignore) !== (expected & ~ignore))
      fail($sformatf("STATUS %h, expected %h outside %h (%s)", status, expected, ignore, what));
  endtask

  task automatic check_frame_counters(string what);
    reg_expect(ADDR_FRAMES_EYE0, eye_frames(0), {"FRAMES_EYE0 ", what});
    reg_expect(ADDR_FRAMES_EYE1, eye_frames(1), {"FRAMES_EYE1 ", what});
  endtask

  // CYCLES_K is checked where the pixel outputs never stall, so the port
  // sees the slice's own spacing. One cycle either way covers whether the
  // count includes the first pixel.
  task automatic check_cycle_counters();
    logic [31:0] value;
    for (int k = 0; k < STREAMS; k++) begin
      reg_read(ADDR_CYCLES + 16'(4 * k), value);
      $display("CYCLES_%0d %0d, port %0d", k, value, frame_cycles[k]);
      if (longint'(value) < frame_cycles[k] - 1 || longint'(value) > frame_cycles[k] + 1)
        fail($sformatf("CYCLES_%0d %0d, first to last pixel at the port %0d", k, value, frame_cycles[k]));
    end
  endtask

  task automatic check_idle_streams();
    for (int k = 0; k < STREAMS; k++)
      if (in_frame[k])
        fail($sformatf("stream %0d stopped inside a frame at (%0d,%0d)", k, pos_u[k], pos_v[k]));
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    int     first_row;
    int     rate;
    int     lowest;
    longint span;
    power_up();
    configure(128, WATCHDOG_RESET);
    mesh_table[0][0] = new(frame_rows);
    mesh_table[0][0].worst_case(2 * seed);
    mesh_table[0][1] = new(frame_rows);
    mesh_table[0][1].worst_case(2 * seed + 1);
    expect_clean_range = 1;
    cycle_limit        = cycle + 200_000;

    // The steep mesh interval covers output rows 32 to 63, and the run ends
    // once every slice has sent them.
    first_row = 32;
    start_traffic(1);
    wait_rows(first_row + 32, 150_000, "workload rows");

    lowest    = 1_000_000;
    for (int k = 0; k < STREAMS; k++) begin
      span = row_last[k][first_row + 31] - row_first[k][first_row];
      rate = (span > 0) ? int'((longint'(32 * ROW_PIXELS) * 1000) / span) : 0;
      $display("slice %0d: %0d pixels in %0d cycles over rows %0d to %0d, %0d pixels per kcycle",
               k, 32 * ROW_PIXELS, span, first_row, first_row + 31, rate);
      lowest = minimum(lowest, rate);
    end
    $display("FIGURE sustained_pixels_per_kcycle %0d", lowest);
    if (lowest < 750)
      $display("note: the lowest slice rate %0d is under the target of 750", lowest);

    check_status(32'h0, 32'h0, "after the workload");
  endtask

  // ==========================================================================
  // Test: back-to-back frames and a flipped ring word
  // ==========================================================================
  // Frame 0 is the identity and frame 1 a zoom of 1.8%. Stream 1 takes its
  // pixels in three cycles of four over the last 20 rows of frame 0, so it
  // still reads frame 0 rows after camera 0 has started frame 1. With
  // +frames=4 the pair repeats with other shifts, so that every slice takes
  // four frame starts after reset.
  //
  // With +ram_flip_write=0 every ring macro flips a data bit in the first
  // word it writes, which holds the first valid raw columns of one of rows 0
  // to 3. On the identity mesh only strip 0 reads those words, since in the
  // other strips they hold overlap columns west of the strip. Eye 1 is
  // shifted 20 columns east so that its strip 0 misses them too, which leaves
  // slice 0 as the only reader. Its pixels may then differ from the model in
  // the corner of frame 0 that the flipped words reach.
  task automatic test_frames();
    int     flip;
    bit     flipped;
    int     frames;
    longint deadline;
    flipped = $value$plusargs("ram_flip_write=%d", flip) && flip == 0;
    if (!$value$plusargs("frames=%d", frames))
      frames = 2;
    frames = minimum(maximum(frames, 2), MAX_FRAMES);
    power_up();
    configure(32, WATCHDOG_RESET);
    mesh_table[0][0] = identity_mesh(0, 0);
    mesh_table[0][1] = identity_mesh(20 * 1024 + 301, 517);
    mesh_table[1][0] = new(frame_rows);
    mesh_table[1][0].zoom(1920 * 1024, 16 * 1024, 1006);
    mesh_table[1][1] = new(frame_rows);
    mesh_table[1][1].zoom(1900 * 1024 + 300, 15 * 1024 + 700, 1006);
    for (int f = 2; f < frames; f++) begin
      if (f % 2 == 0) begin
        mesh_table[f][0] = identity_mesh(211 * f, 97 * f);
        mesh_table[f][1] = identity_mesh(20 * 1024 + 301 + 83 * f, 517 + 61 * f);
      end
      else begin
        mesh_table[f][0] = new(frame_rows);
        mesh_table[f][0].zoom(1920 * 1024 + 157 * f, 16 * 1024 + 89 * f, 1006);
        mesh_table[f][1] = new(frame_rows);
        mesh_table[f][1].zoom(1900 * 1024 + 300 + 131 * f, 15 * 1024 + 700 - 53 * f, 1006);
      end
    end
    frame_blank       = 24;
    mesh_shuffle      = 1;
    mesh_hole_percent = 10;
    mesh_gap_percent  = 10;
    hold_stream       = 1;
    fault_stream      = flipped ? 0 : -1;
    deadline          = cycle + 40_000 * frames + 40_000;
    cycle_limit       = deadline + 20_000;

    start_traffic(frames);
    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, frames, maximum(int'(deadline - cycle), 1), $sformatf("%0d frames", frames));
    $display("held stream %0d finished frame 0 at cycle %0d, camera 0 started frame 1 at cycle %0d",
             hold_stream, frame_ends[hold_stream][0], cam_sof_cycle[0][1]);
    if (!hold_crossed)
      fail("the held stream finished its first frame before camera 0 started the next one");

    if (flipped) begin
      $display("stream 0: %0d pixels in the corner of frame 0 differ from the model", pixel_faults[0]);
      if (pixel_faults[0] == 0)
        fail("no pixel of stream 0 used a flipped word");
      check_status(expected_range_bits() | 32'h1, 32'h0, $sformatf("after %0d frames with a flipped ring word", frames));
    end
    else begin
      check_status(expected_range_bits(), 32'h0, $sformatf("after %0d frames", frames));
    end
    check_frame_counters($sformatf("after %0d frames", frames));
    check_idle_streams();
  endtask

  // ==========================================================================
  // Test: strip lead at the mesh bounds
  // ==========================================================================
  // Source rows fall by 8 rows across every strip at a vertical step of 0.8,
  // which is a strip span of 9 rows. Strips share their boundary columns, so
  // the eye span cannot exceed 4 x 8 + 1 = 33 rows while each strip keeps to
  // 9, and the lead stays under (32 - 10) / 0.8 = 27.5 output rows. Eye 1
  // takes the mirror image. With 96 rows a frame has four mesh rows. The
  // leading strip of an eye needs mesh row 3 from output row 64 on, which
  // every strip of the eye must take while a lagging one still holds row 1,
  // so the run ends once the leading strip of each eye has sent row 64.
  // The east strips would clamp at the bottom edge in their last rows.
  function automatic int eye_rows(int eye, bit most);
    int rows;
    rows = rows_total[4 * eye];
    for (int strip = 1; strip < 4; strip++)
      rows = most ? maximum(rows, rows_total[4 * eye + strip]) : minimum(rows, rows_total[4 * eye + strip]);
    return rows;
  endfunction

  task automatic test_lead();
    wdu_mesh tilted;
    longint  start;
    int      lagging [2];
    power_up();
    configure(96, WATCHDOG_RESET);
    tilted = new(frame_rows);
    tilted.tilted(8);
    mesh_table[0][0] = tilted;
    mesh_table[0][1] = mirror_mesh(tilted);
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = READY_RANDOM;
    ready_percent    = 97;
    mesh_gap_percent = 5;
    cycle_limit      = cycle + 200_000;

    start_traffic(1);
    start   = cycle;
    lagging = '{-1, -1};
    while ((lagging[0] < 0 || lagging[1] < 0) && cycle - start < 180_000) begin
      @(posedge clk);
      for (int e = 0; e < 2; e++)
        if (lagging[e] < 0 && eye_rows(e, 1) > 64)
          lagging[e] = eye_rows(e, 0);
    end
    for (int e = 0; e < 2; e++) begin
      $display("largest lead between the strips of eye %0d: %0d output rows, slowest strip at row %0d when the leader sent row 64",
               e, lead_max[e], lagging[e]);
      if (lagging[e] < 0)
        fail($sformatf("no strip of eye %0d sent output row 64 in 180000 cycles (rule: mesh row 3 reaches the eye)", e));
      else if (lagging[e] >= 64)
        fail($sformatf("every strip of eye %0d had passed row 64 together, so no strip held mesh row 1 (test not run as planned)", e));
      if (lead_max[e] >= 32)
        fail($sformatf("eye %0d strips drifted %0d output rows apart (rule: lead under 32 rows)", e, lead_max[e]));
    end

    check_status(expected_range_bits(), 32'h0, "with a leading strip of each eye past row 64");
  endtask

  // ==========================================================================
  // Test: camera stop and watchdog
  // ==========================================================================
  task automatic wait_status_bit(int bit_index, longint limit, output bit seen);
    logic [31:0] status;
    longint      start;
    start = cycle;
    seen  = 0;
    while (!seen && cycle - start < limit) begin
      reg_read(ADDR_STATUS, status);
      seen = status[bit_index];
    end
  endtask

  // A camera period that sends no frame keeps its index
  function automatic void skip_period(int eye);
    if (cam_started[eye] < MAX_FRAMES)
      cam_skipped[eye][cam_started[eye]] = 1;
    cam_started[eye]++;
  endfunction

  // Camera 1 follows camera 0 frame by frame up to camera 0's frame last.
  // The periods before frame first that camera 1 has not sent are skipped,
  // each marked once camera 0 starts the period after it.
  task automatic camera_follow(int first, int last);
    for (int f = cam_started[1]; f <= last && !traffic_stop; f++) begin
      if (f < first) begin
        wait (cam_started[0] > f + 1 || traffic_stop);
        if (!traffic_stop)
          skip_period(1);
      end
      else begin
        wait (cam_started[0] > f || traffic_stop);
        if (!traffic_stop)
          camera_send(1, -1);
      end
    end
  endtask

  // Camera 1 stops halfway through frame 0 and returns with camera 0's next
  // frame after the abort
  task automatic camera_one_stops(int frames);
    drivers_running++;
    camera_send(1, frame_rows / 2);
    wait (camera_one_resume > 0 || traffic_stop);
    camera_follow(camera_one_resume, frames - 1);
    cam_done[1] = 1;
    drivers_running--;
  endtask

  // Camera 1 skips frame 0 and starts with camera 0's frame 1
  task automatic camera_one_drops();
    drivers_running++;
    camera_follow(1, 1);
    camera_one_end = cycle;
    cam_done[1]    = 1;
    drivers_running--;
  endtask

  // Frames 0 and 1 back to back, camera 1 stopping halfway through frame
  // 1, and frame 2 once camera_one_resume is set
  task automatic camera_stops_next(int eye);
    drivers_running++;
    camera_send(eye, -1);
    repeat (frame_blank)
      @(posedge clk);
    camera_send(eye, (eye == 1) ? frame_rows / 2 : -1);
    wait (camera_one_resume > 0 || traffic_stop);
    camera_send(eye, -1);
    cam_done[eye] = 1;
    drivers_running--;
  endtask

  // Mesh frame f goes out once the given camera has started frame f - lead,
  // so that no slice holds rows of a frame whose camera frame is far off.
  // The stream goes idle after each frame, since a beat left valid through
  // the wait would be taken again.
  task automatic mesh_paced(int frames, int lead, int camera = 0);
    drivers_running++;
    for (int f = 0; f < frames && !traffic_stop; f++) begin
      wait (cam_started[camera] > f - lead || traffic_stop);
      mesh_send(f);
      mesh_idle(0);
    end
    drivers_running--;
  endtask

  // Each frame of the eye ends within frame_limit cycles of its camera
  // frame start
  function automatic void check_frame_times(int eye, int frames, longint frame_limit);
    longint last;
    longint span;
    for (int f = 0; f < frames && f < eye_frames(eye); f++) begin
      last = 0;
      for (int strip = 0; strip < 4; strip++)
        if (frame_ends[4 * eye + strip][f] > last)
          last = frame_ends[4 * eye + strip][f];
      span = last - cam_sof_cycle[eye][f];
      $display("eye %0d frame %0d: camera start at cycle %0d, last pixel at cycle %0d, %0d cycles (limit %0d)",
               eye, f, cam_sof_cycle[eye][f], last, span, frame_limit);
      if (span > frame_limit)
        fail($sformatf("eye %0d frame %0d took %0d cycles from its camera start, over %0d (rule: the running eye keeps its frame time)",
                       eye, f, span, frame_limit));
    end
  endfunction

  task automatic test_camstop();
    int     frames;
    int     watchdog;
    int     skips;
    int     lost;
    int     lost_limit;
    int     resumed;
    int     rows;
    int     first_eye;
    bit     mesh_fits;
    longint period;
    longint limit;
    longint due;
    longint finish_lag;
    longint abort_delay;
    longint first_end;
    longint first_due;
    longint abort_seen [2];
    int     skipped;
    logic [31:0] status;
    int     expected;
    int     mispaired;
    bit     range_error;
    bit     seen;

    power_up();
    watchdog = 8000;

    // ---- Eye 1 stops: camera 1 halts in frame 0 ---------------------------
    if (variant == "" || variant == "stop") begin
      frames = 2;
      configure(32, watchdog);
      for (int f = 0; f < frames; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(257, 129);
      end
      resync_eye[1]      = 1;
      cut_allowed_eye[1] = 1;
      limit              = longint'(frames + 1) * frame_rows * ROW_BEATS * 4 / 3 + 2 * watchdog;
      cycle_limit        = cycle + limit + 60_000;
      cam_started        = '{0, 0};
      cam_done           = '{0, 0};
      mesh_started       = 0;

      fork
        camera_run(0, frames);
        mesh_paced(frames, 0);
        camera_one_stops(frames);
      join_none
      #0;

      wait (cam_started[1] == 1);
      wait_status_bit(17, 4 * watchdog + 20_000, seen);
      if (!seen)
        fail("STATUS bit 17 not set after camera 1 stopped (rule: watchdog abort of eye 1)");
      else
        $display("eye 1 aborted by the watchdog by cycle %0d", cycle);
      camera_one_resume = maximum(cam_started[0], 1);

      wait_eye_frames(0, frames, limit, "eye 0 within the cycle limit");
      $display("eye 0 finished %0d frames by cycle %0d", eye_frames(0), cycle);
      check_frame_times(0, frames, longint'(frame_rows) * ROW_BEATS + watchdog);
      while (cam_done[1] == 0 && cycle < cycle_limit - 30_000)
        @(posedge clk);
      repeat (200)
        @(posedge clk);
      while ((in_frame[4] || in_frame[5] || in_frame[6] || in_frame[7]) && cycle < cycle_limit - 10_000)
        @(posedge clk);
      $display("eye 1 finished %0d frames and cut %0d", eye_frames(1), frames_cut[4]);
      if (eye_frames(1) < 1)
        fail("eye 1 finished no frame after camera 1 returned");
      check_status(32'h0002_0000, 32'h0, "camera 1 stopped");
      check_frame_counters("after the camera stop");
      for (int k = 0; k < STREAMS; k++)
        if (in_frame[k])
          fail($sformatf("stream %0d left inside a frame at (%0d,%0d)", k, pos_u[k], pos_v[k]));
    end

    // ---- Eye 1 drops a frame: camera 1 sends no frame 0 -------------------
    // Each mesh frame goes out one frame ahead of camera 0, and eye 1's
    // points come first in every mesh row. Eye 1's slices take mesh rows 0
    // and 1 of frame 0 and row 0 of frame 1, and the stream then waits on
    // them with row 1 of mesh frame 1, which eye 0 needs for its frame 1.
    // Eye 1's watchdog runs while the stream waits, and the abort discards
    // the rest of eye 1's mesh frame 1. The abort finds camera 1 between
    // frames and counts its frame 0 as skipped, so camera 1 starts with
    // camera 0's frame 1, which the raw distributor numbers 1. Eye 1 next
    // receives mesh frame 2, which is newer, so eye 1 discards the camera
    // frame, takes its beats at the camera's rate and sends no pixel.
    else if (variant == "drop") begin
      frames = 2;
      configure(32, watchdog);
      for (int f = 0; f <= frames; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(257, 129);
      end
      resync_eye[1]  = 1;
      mesh_first_eye = 1;
      limit          = longint'(frame_rows) * ROW_BEATS + watchdog;
      cycle_limit    = cycle + 100_000;
      cam_started    = '{0, 0};
      cam_done       = '{0, 0};
      mesh_started   = 0;

      fork
        camera_run(0, frames);
        mesh_paced(frames + 1, 1);
        camera_one_drops();
      join_none
      #0;

      wait_status_bit(17, 3 * watchdog, seen);
      $display("eye 1 aborted by cycle %0d, camera 1 frames started %0d", cycle, cam_started[1]);
      if (!seen)
        fail("STATUS bit 17 not set while the stream waited on eye 1 (rule: watchdog abort of an eye whose camera never starts)");
      else if (cam_started[1] > 0)
        fail("eye 1 aborted only after camera 1 started (rule: watchdog abort of an eye whose camera never starts)");

      wait_eye_frames(0, frames, 2 * limit, "eye 0 with camera 1 skipping frame 0");
      $display("eye 0 finished %0d frames by cycle %0d", eye_frames(0), cycle);
      check_frame_times(0, frames, limit);
      while (cam_done[1] == 0 && cycle < cycle_limit - 10_000)
        @(posedge clk);
      $display("camera 1 sent its frame 1 from cycle %0d to cycle %0d", cam_sof_cycle[1][1], camera_one_end);
      if (cam_done[1] == 0 || camera_one_end - cam_sof_cycle[1][1] > limit)
        fail("camera 1's frame was held (rule: the camera frame older than the mesh frame is discarded)");
      for (int k = 4; k < STREAMS; k++)
        if (pixels_seen[k] != 0)
          fail($sformatf("stream %0d sent %0d pixels (rule: camera frame 1 is older than mesh frame 2)", k, pixels_seen[k]));
      check_status(32'h0002_0000 | expected_range_bits(), 32'h0, "camera 1 skipped frame 0");
      check_frame_counters("after the dropped frame");
    end

    // ---- Eye 1 skips whole frames: camera 1 leaves out frame periods ------
    // Camera 1 follows camera 0 through frame 0, sends nothing for +skips
    // frame periods and then follows again. Eye 1 waits in frame 1 on its
    // mesh rows, and its watchdog aborts it before camera 0 starts frame 2.
    // The raw distributor counts the skipped frame at that abort, and each
    // further skipped period needs an abort of its own. Camera 1's next frame
    // then carries the number of the next mesh frame, and eye 1 resumes with
    // it. The run ends once eye 1 has finished its first frame after the skip
    // and eye 0 the same frame. Eye 1's mesh moves 17 columns east in every
    // frame, past the next raw tile, so that its first pixel tells which mesh
    // frame it resumed with.
    //
    // +rows sets FRAME_ROWS, 32 by default. From 96 rows a mesh frame does
    // not fit in the slices' three mesh rows, so the stream waits on eye 1 in
    // every skipped period, and eye 1 must lose exactly one frame for each
    // skipped one. Below 96 rows an abort can also discard a row 0 of the
    // next mesh frame, so up to two frames may be lost for each skipped one,
    // and camera 0 and the mesh run that far. A second skipped period in a
    // row gets no abort there, so +skips above 1 fails at those rows.
    else if (variant == "skip") begin
      if (!$value$plusargs("skips=%d", skips))
        skips = 1;
      if (!$value$plusargs("rows=%d", rows))
        rows = 32;
      if (rows < 32 || rows > MAX_ROWS || rows % 32 != 0) begin
        fail($sformatf("+rows=%0d is not a multiple of 32 from 32 to %0d", rows, MAX_ROWS));
        rows = 32;
      end
      configure(rows, watchdog);
      mesh_fits  = frame_rows / 32 + 1 <= 3;
      lost_limit = mesh_fits ? 2 * skips : skips;
      frames     = lost_limit + 2;
      for (int f = 0; f < frames; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(257 + 17 * 1024 * f, 129);
      end
      resync_eye[1] = 1;
      period        = longint'(frame_rows) * ROW_BEATS + frame_blank;
      limit         = longint'(lost_limit + 1) * period * 5 / 4 + watchdog;
      cycle_limit   = cycle + longint'(frames + skips + 1) * period * 5 / 4;
      cam_started   = '{0, 0};
      cam_done      = '{0, 0};
      mesh_started  = 0;

      fork
        camera_run(0, frames);
        mesh_paced(frames, 0);
        begin
          drivers_running++;
          camera_follow(0, 0);
          camera_follow(1 + skips, frames - 1);
          cam_done[1] = 1;
          drivers_running--;
        end
      join_none
      #0;

      // One abort in each skipped period
      // The abort bit is cleared after each abort, so that the next one
      // shows.
      for (int i = 1; i <= skips; i++) begin
        wait (cam_started[0] > i);
        wait_status_bit(17, period, seen);
        $display("eye 1 aborted by cycle %0d, camera 0 started frame %0d at cycle %0d", cycle, i, cam_sof_cycle[0][i]);
        if (!seen)
          fail($sformatf("STATUS bit 17 not set in skipped frame %0d (rule: one abort for each skipped frame)", i));
        else if (cam_started[0] > i + 1)
          fail($sformatf("eye 1 aborted only after camera 0 started frame %0d (rule: the abort comes before the next camera frame)", i + 1));
        reg_write(ADDR_STATUS, 32'h0002_0000);
      end

      // Eye 1 back
      wait_eye_frames(1, 2, limit, $sformatf("eye 1 after camera 1 skipped %0d frames", skips));
      resumed = 0;
      for (int k = 4; k < STREAMS; k++) begin
        if (frames_done[k] < 2)
          continue;
        lost = done_mesh[k][1] - done_mesh[k][0] - 1;
        $display("stream %0d: mesh frame %0d, then mesh frame %0d, %0d frames lost (%0d to %0d)",
                 k, done_mesh[k][0], done_mesh[k][1], lost, skips, lost_limit);
        if (lost > lost_limit || lost < skips)
          fail($sformatf("stream %0d lost %0d mesh frames to %0d skipped camera frames, expected %0d to %0d (rule: frames lost by the eye)",
                         k, lost, skips, skips, lost_limit));
        resumed = maximum(resumed, done_mesh[k][1]);
      end

      // Eye 0 through the same frame
      wait_eye_frames(0, resumed + 1, 2 * period, "eye 0 through eye 1's first frame after the skip");
      $display("eye 0 finished %0d frames and eye 1 %0d by cycle %0d", eye_frames(0), eye_frames(1), cycle);
      check_frame_times(0, eye_frames(0), longint'(frame_rows) * ROW_BEATS + watchdog);
      check_status(expected_range_bits(), 32'h0,
                   $sformatf("camera 1 skipped %0d frames, abort bit cleared after each abort (rule: one abort for each skipped frame)", skips));
      check_frame_counters("after the skipped frames");
    end

    // ---- Eye 1 holds the mesh stream and stops: eye 0's watchdog pauses ---
    // Camera 1 starts its frame 0 eight thousand cycles after camera 0, so
    // eye 1 still holds mesh rows 0 and 1 of frame 0 when mesh frame 1 goes
    // out. Eye 1's points come first in every mesh row, so eye 1's slices,
    // full with row 0 of frame 1, hold back the stream at row 1 and eye 0
    // waits at the start of its frame 1. Camera 1 stops at row 30, after
    // that wait has begun. The watchdog lies above eye 1's longest wait for
    // its own camera rows, and eye 0's wait on the stream is longer than
    // the watchdog, so eye 0 is aborted unless its count pauses.
    //
    // Eye 0 runs on into frame 2, whose mesh rows lie in the store's third
    // pair of slots. In frame 0 the stream pauses ahead of eye 0's first
    // point for strip 3, so camera 0's frame start reaches slice 3 before
    // its mesh row 0 does.
    else if (variant == "pause") begin
      frames = 3;
      configure(32, watchdog);
      for (int f = 0; f < frames; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(257, 129);
      end
      resync_eye[1]      = 1;
      cut_allowed_eye[1] = 1;
      mesh_first_eye     = 1;
      mesh_pause_column  = 90;
      mesh_pause_cycles  = 1200;
      cycle_limit        = cycle + 100_000;
      cam_started        = '{0, 0};
      cam_done           = '{0, 0};
      mesh_started       = 0;

      fork
        camera_run(0, frames);
        mesh_paced(frames, 0);
        begin
          drivers_running++;
          repeat (8000)
            @(posedge clk);
          camera_send(1, 30);
          drivers_running--;
        end
      join_none
      #0;

      while (eye_rows(0, 0) < 2 * frame_rows + 1 && cycle < cycle_limit - 10_000)
        @(posedge clk);
      $display("eye 0 at rows %0d to %0d, camera 1 stopped at cycle %0d",
               eye_rows(0, 0), eye_rows(0, 1), cam_stop_cycle[1]);
      $display("longest wait of eye 0 for a pixel: %0d cycles, up to cycle %0d (watchdog %0d)",
               eye_gap_max[0], eye_gap_end[0], watchdog);
      if (eye_rows(0, 0) < 2 * frame_rows + 1)
        fail("eye 0 did not reach frame 2 after camera 1 stopped (rule: the healthy eye runs on)");
      if (eye_gap_max[0] <= watchdog)
        fail($sformatf("eye 0 waited at most %0d cycles, not longer than the watchdog (test not run as planned)",
                       eye_gap_max[0]));
      if (eye_gap_end[0] <= cam_stop_cycle[1])
        fail("eye 0's longest wait ended before camera 1 stopped (test not run as planned)");
      check_status(32'h0002_0000 | expected_range_bits(), 32'h0,
                   "eye 0 waited on the stream and camera 1 stopped (rule: only the stopped eye is aborted)");
      check_frame_counters("after the camera stop");
    end

    // ---- Mesh ahead at 64 rows: camera 1 skips frame 1 ---------------------
    // Mesh frames 0 to 2 go out at once. A slice then holds a whole mesh
    // frame, and the stream waits with row 0 of the next one. Camera 1 sends
    // no beat in the period of frame 1. With +first_eye=1, eye 1's points
    // lead every mesh row, so its first point of mesh frame 2 is already in
    // the distributor at the abort. With +first_eye=0 the running eye's
    // points lead, and eye 1's row 0 of mesh frame 2 waits behind eye 0's
    // full slices until eye 0 retires its first mesh row of frame 1.
    //
    // The mesh always leads, so L is 0, and the abort must come within
    // D + W of the skipped frame start, before camera 1's frame 2. That frame
    // must come out with mesh frame 2. A blanking of 3000 cycles and the
    // watchdog of 23000 keep Vb + F below W and 2W below T - D.
    //
    // +blank and +watchdog set Vb and W. With Vb near 3000 and W near 30000,
    // 2W comes within a few thousand cycles of T - D, so an abort that waits
    // on the other eye lands after camera 1's frame 2 has started. The run
    // fails as not run as planned when 2W does not stay below T - D.
    else if (variant == "ahead") begin
      if (!$value$plusargs("first_eye=%d", first_eye))
        first_eye = 1;
      if (!$value$plusargs("watchdog=%d", watchdog))
        watchdog = 23_000;
      frames = 3;
      configure(64, watchdog);
      for (int f = 0; f < frames; f++)
        for (int e = 0; e < 2; e++)
          mesh_table[f][e] = nudged_mesh(e, f);
      expect_clean_range = 1;
      resync_eye[1]      = 1;
      mesh_first_eye     = first_eye;
      if (!$value$plusargs("blank=%d", frame_blank))
        frame_blank = 3_000;
      period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
      cycle_limit        = cycle + 4 * period;
      cam_started        = '{0, 0};
      cam_done           = '{0, 0};
      mesh_started       = 0;

      fork
        camera_run(0, frames);
        mesh_run(0, frames);
        begin
          drivers_running++;
          camera_follow(0, 0);
          camera_follow(2, frames - 1);
          cam_done[1] = 1;
          drivers_running--;
        end
      join_none
      #0;

      // Abort in the skipped period
      // The bound allows 1000 cycles for the STATUS reads that find the
      // abort and for the sequencer's start two cycles after the count.
      wait (cam_started[0] > 1);
      wait_status_bit(17, 2 * period, seen);
      due         = cam_sof_cycle[0][1];
      finish_lag  = maximum(int'(eye_frame_end(1, 0) - due), 0);
      abort_delay = cycle - due;
      $display("eye 1 aborted by cycle %0d, %0d cycles after its skipped frame was due at cycle %0d (D %0d, W %0d), camera 0 at frame %0d",
               cycle, abort_delay, due, finish_lag, watchdog, cam_started[0] - 1);
      if (!seen)
        fail("STATUS bit 17 not set after camera 1 skipped frame 1 (rule: the watchdog aborts the eye of a skipped frame)");
      else if (abort_delay > finish_lag + watchdog + 1000)
        fail($sformatf("eye 1 aborted %0d cycles after its skipped frame start, over D + L + W = %0d + 0 + %0d (rule: the abort follows within D + L + W)",
                       abort_delay, finish_lag, watchdog));
      if (seen && cam_started[0] > 2)
        fail("eye 1 aborted only after camera 0 started frame 2 (rule: the abort comes before the next camera frame)");
      if (2 * longint'(watchdog) >= period - finish_lag)
        fail($sformatf("2W = %0d is not below T - D = %0d - %0d (test not run as planned)",
                       2 * watchdog, period, finish_lag));

      // Camera 1's frame 2 with mesh frame 2
      wait_eye_started(1, 2, 2, 2 * period, "camera 1's frame 2 after its skipped frame 1 (rule: one skipped frame loses one frame)");
      wait_eye_started(0, 3, 2, period, "eye 0 in frame 2 (rule: the other eye loses no frame)");
      for (int k = 4; k < STREAMS; k++)
        if (frames_started[k] >= 2) begin
          $display("stream %0d: camera frame %0d with mesh frame %0d after the abort", k, start_cam[k][1], start_mesh[k][1]);
          if (start_cam[k][1] != 2 || start_mesh[k][1] != 2)
            fail($sformatf("stream %0d resumed with camera frame %0d and mesh frame %0d, expected camera frame 2 with mesh frame 2 (rule: one skipped frame loses one frame)",
                           k, start_cam[k][1], start_mesh[k][1]));
        end
      check_status(32'h0002_0000, 32'h0, $sformatf("camera 1 skipped frame 1, eye %0d first in the mesh rows", first_eye));
      check_frame_counters("after the skipped frame");
    end

    // ---- Eye 1 stops in the frame after the one it is sending -------------
    // Both cameras start frame 1 sixteen cycles after frame 0, while eye 1
    // still sends its last rows of frame 0, so the raw distributor holds two
    // started frames until eye 1 finishes frame 0. Camera 1 then stops
    // halfway through frame 1. Only mesh frames 0 and 1 go out and camera 0
    // ends with frame 1, so no mesh point waits and camera 1 is never a frame
    // behind. The eye's count therefore runs only because a slice is busy in
    // a started frame, and the abort must follow W after eye 1's last pixel.
    // The abort finds camera 1 within its frame and is not counted, so both
    // cameras' frame 2 must come out with mesh frame 2.
    else if (variant == "next") begin
      frames = 3;
      configure(32, watchdog);
      for (int f = 0; f < frames; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(257, 129);
      end
      resync_eye[1]      = 1;
      cut_allowed_eye[1] = 1;
      period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
      cycle_limit        = cycle + 4 * period + 4 * watchdog;
      cam_started        = '{0, 0};
      cam_done           = '{0, 0};
      mesh_started       = 0;

      fork
        camera_stops_next(0);
        camera_stops_next(1);
        begin
          mesh_paced(2, 0);
          drivers_running++;
          wait (camera_one_resume > 0 || traffic_stop);
          mesh_send(2);
          mesh_idle(0);
          drivers_running--;
        end
      join_none
      #0;

      // Abort in camera 1's frame 1
      wait (cam_stop_cycle[1] > 0);
      first_end = eye_frame_end(1, 0);
      $display("camera 1 started frame 1 at cycle %0d, eye 1 ended frame 0 at cycle %0d, camera 1 stopped at cycle %0d",
               cam_sof_cycle[1][1], first_end, cam_stop_cycle[1]);
      if (first_end <= cam_sof_cycle[1][1])
        fail("eye 1 had sent all of frame 0 when camera 1 started frame 1 (test not run as planned)");
      wait_status_bit(17, 4 * watchdog, seen);
      if (!seen) begin
        fail($sformatf("STATUS bit 17 not set %0d cycles after eye 1's last pixel, with camera 1 stopped in a frame that started before eye 1 ended the one before (rule: the watchdog counts while a slice is busy in a started frame)",
                       cycle - eye_last_pixel[1]));
        return;
      end
      abort_delay = cycle - eye_last_pixel[1];
      $display("eye 1 aborted by cycle %0d, %0d cycles after its last pixel (W %0d)", cycle, abort_delay, watchdog);
      if (abort_delay > watchdog + 1000)
        fail($sformatf("eye 1 aborted %0d cycles after its last pixel, over W = %0d (rule: the watchdog counts while a slice is busy in a started frame)",
                       abort_delay, watchdog));
      camera_one_resume = 1;

      // Frame 2 of both eyes
      wait_eye_frames(1, 2, 2 * period, "camera 1's frame 2 after the stop in frame 1");
      wait_eye_frames(0, 3, period, "eye 0 through frame 2");
      for (int k = 4; k < STREAMS; k++)
        if (frames_started[k] > 0) begin
          resumed = frames_started[k] - 1;
          $display("stream %0d: output frame %0d is camera frame %0d with mesh frame %0d",
                   k, resumed, start_cam[k][resumed], start_mesh[k][resumed]);
          if (start_cam[k][resumed] != 2 || start_mesh[k][resumed] != 2)
            fail($sformatf("stream %0d resumed with camera frame %0d and mesh frame %0d, expected camera frame 2 with mesh frame 2 (rule: the first abort of a stop within a frame is not counted)",
                           k, start_cam[k][resumed], start_mesh[k][resumed]));
        end
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < frames_started[k]; n++)
          if (start_cam[k][n] != n || start_mesh[k][n] != n)
            fail($sformatf("stream %0d output frame %0d is camera frame %0d with mesh frame %0d (rule: frames follow in order)",
                           k, n, start_cam[k][n], start_mesh[k][n]));
      check_status(32'h0002_0000 | expected_range_bits(), 32'h0, "camera 1 stopped in frame 1");
      check_frame_counters("after the stop in frame 1");
      check_idle_streams();
    end

    // ---- Both cameras skip a frame at 64 rows ------------------------------
    // Both cameras send frames 0, 2 and 3 on a common period T and no beat
    // of frame 1, and mesh frame f goes out whole at frame f's due cycle. A
    // mesh frame fits in the slices' three mesh rows, so no point waits on
    // either eye between frames, and neither camera is a frame behind the
    // other.
    // Both eyes must still be aborted before frame 2 is due, the aborts must
    // count the skipped frame, and camera frames 2 and 3 must come out with
    // mesh frames 2 and 3 on every stream. A pairing with the mesh frame
    // before gives another pixel (0,0) on every stream, which is checked
    // first. The first output rows need camera rows 0 to 3, so F is a few
    // thousand cycles, and every eye ends its frame before the next start.
    //
    // +watchdog sets W, from 24000 to 30000, and +blank sets Vb, from W + 2000
    // to W + 22000, so that W exceeds F and 2W stays below T - D - L - M.
    // +skipped moves the skipped frame from 1 to a later one, with every
    // frame before it sent, and the checks move with it. Frame 1 is a listed
    // miss: before a camera's second frame start the eyes have no frame
    // period, so the run list skips frame 2.
    else if (variant == "bothskip") begin
      if (!$value$plusargs("watchdog=%d", watchdog))
        watchdog = 24_000;
      if (!$value$plusargs("blank=%d", frame_blank))
        frame_blank = watchdog + 12_000;
      if (!$value$plusargs("skipped=%d", skipped))
        skipped = 1;
      if (watchdog < 24_000 || watchdog > 30_000 || frame_blank < watchdog + 2_000 || frame_blank > watchdog + 22_000)
        fail($sformatf("+watchdog=%0d +blank=%0d outside W 24000 to 30000 and Vb W + 2000 to W + 22000 (test not run as planned)",
                       watchdog, frame_blank));
      if (skipped < 1 || skipped > 4) begin
        fail($sformatf("+skipped=%0d is not from 1 to 4", skipped));
        skipped = 1;
      end
      frames = skipped + 3;
      configure(64, watchdog);
      for (int f = 0; f < frames; f++)
        for (int e = 0; e < 2; e++)
          mesh_table[f][e] = stepped_mesh(e, f);
      expect_clean_range = 1;
      resync_eye         = '{1, 1};
      period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
      first_due          = cycle + 16;
      due                = first_due + skipped * period;
      cycle_limit        = first_due + longint'(frames) * period;
      cam_started        = '{0, 0};
      cam_done           = '{0, 0};
      mesh_started       = 0;

      // Wrong pairing visible at pixel (0,0)
      for (int k = 0; k < STREAMS; k++)
        for (int c = skipped + 1; c < frames; c++) begin
          expected_pixel(mesh_table[c][k / 4], data_seed, k / 4, c, k % 4, 0, 0, expected, range_error);
          expected_pixel(mesh_table[c - 1][k / 4], data_seed, k / 4, c, k % 4, 0, 0, mispaired, range_error);
          if (k == 4)
            $display("stream 4 pixel (0,0) of camera frame %0d: %h with mesh frame %0d, %h with mesh frame %0d",
                     c, expected, c, mispaired, c - 1);
          if (expected == mispaired)
            fail($sformatf("stream %0d pixel (0,0) of camera frame %0d is %h with mesh frame %0d and with mesh frame %0d (test not run as planned)",
                           k, c, expected, c, c - 1));
        end

      fork
        camera_synced(0, frames, first_due, period, skipped);
        camera_synced(1, frames, first_due, period, skipped);
        mesh_paced(frames, 0);
      join_none
      #0;

      // Aborts of both eyes in the skipped period
      abort_seen = '{-1, -1};
      while ((abort_seen[0] < 0 || abort_seen[1] < 0) && cycle < due + period) begin
        reg_read(ADDR_STATUS, status);
        for (int e = 0; e < 2; e++)
          if (status[16 + e] && abort_seen[e] < 0)
            abort_seen[e] = cycle;
      end
      for (int e = 0; e < 2; e++) begin
        first_end = eye_frame_end(e, skipped - 1);
        $display("eye %0d: camera frame 0 at cycle %0d, first pixel %0d cycles later, frame %0d's last pixel at cycle %0d, frame %0d due at cycle %0d (W %0d, Vb %0d, T %0d)",
                 e, cam_sof_cycle[e][0], eye_frame_start(e, 0) - cam_sof_cycle[e][0], skipped - 1, first_end,
                 skipped, due, watchdog, frame_blank, period);
        if (first_end == 0 || first_end >= due)
          fail($sformatf("eye %0d had not ended frame %0d when frame %0d was due (test not run as planned)", e, skipped - 1, skipped));
        if (eye_frame_start(e, 0) - cam_sof_cycle[e][0] >= watchdog)
          fail($sformatf("eye %0d took %0d cycles from camera frame 0's start to its first pixel, not below the watchdog (test not run as planned)",
                         e, eye_frame_start(e, 0) - cam_sof_cycle[e][0]));
        if (abort_seen[e] < 0) begin
          fail($sformatf("STATUS bit %0d not set by cycle %0d, when frame %0d was due, with both cameras skipping frame %0d (rule: the abort comes before the next camera frame)",
                         16 + e, cycle, skipped + 1, skipped));
          continue;
        end
        abort_delay = abort_seen[e] - due;
        $display("eye %0d aborted by cycle %0d, %0d cycles after its camera's frame %0d start, T + %0d (2W %0d)",
                 e, abort_seen[e], abort_seen[e] - cam_sof_cycle[e][skipped - 1], skipped - 1, abort_delay, 2 * watchdog);
        if (abort_delay <= 0)
          fail($sformatf("eye %0d aborted by cycle %0d, before frame %0d was due at cycle %0d (rule: a working eye is not aborted between frames)",
                         e, abort_seen[e], skipped, due));
      end

      // The frames after the skip with the mesh frames of their numbers
      for (int e = 0; e < 2; e++)
        wait_eye_frames(e, frames - 1, 3 * period, $sformatf("every camera frame but frame %0d, which both cameras skipped", skipped));
      for (int k = 0; k < STREAMS; k++) begin
        if (frames_started[k] != frames - 1)
          fail($sformatf("stream %0d started %0d output frames, expected %0d, one for each camera frame sent (rule: one skipped frame loses one frame)",
                         k, frames_started[k], frames - 1));
        for (int n = 0; n < frames_started[k] && n < MAX_FRAMES; n++)
          check_pairing(k, n, (n < skipped) ? n : n + 1, "one skipped frame loses one frame");
      end
      check_status(32'h0003_0000 | expected_range_bits(), 32'h0, $sformatf("both cameras skipped frame %0d", skipped));
      check_frame_counters($sformatf("after both cameras skipped frame %0d", skipped));
      check_idle_streams();
    end

    else begin
      fail($sformatf("unknown variant %s of test camstop", variant));
    end
  endtask

  // ==========================================================================
  // Test: late mesh row
  // ==========================================================================
  // At 64 rows a frame has three mesh rows. Rows 0 and 1 of each mesh frame
  // go out at once, and row 2 only once every stream has sent output row 31
  // of the frame and a further LATE_ROW_DELAY cycles have passed, so that
  // every slice waits for it at the start of band 1 with its row 31 retired.
  // Output row 32 must wait for mesh row 2, and band 1 is interpolated from
  // mesh rows 1 and 2. The watchdog keeps its reset value, far above the
  // wait.
  localparam int LATE_ROW_DELAY = 2000;

  task automatic mesh_late_row(int frames);
    int last_row;
    drivers_running++;
    last_row = frame_rows / 32;
    for (int f = 0; f < frames && !traffic_stop; f++) begin
      mesh_send_rows(f, 0, last_row - 1);
      mesh_idle(0);
      while (fewest_rows() < f * frame_rows + 32 * (last_row - 1) && !traffic_stop)
        @(posedge clk);
      for (int i = 0; i < LATE_ROW_DELAY && !traffic_stop; i++)
        @(posedge clk);
      for (int k = 0; k < STREAMS; k++)
        if (rows_total[k] != f * frame_rows + 32 * (last_row - 1))
          fail($sformatf("stream %0d sent %0d rows of frame %0d before mesh row %0d was sent (rule: output row %0d needs mesh row %0d)",
                         k, rows_total[k] - f * frame_rows, f, last_row, 32 * (last_row - 1), last_row));
      $display("mesh row %0d of frame %0d sent at cycle %0d, every stream at output row %0d", last_row, f, cycle, 32 * (last_row - 1));
      mesh_send_rows(f, last_row, last_row);
      mesh_idle(0);
    end
    drivers_running--;
  endtask

  task automatic test_latemesh();
    int     frames;
    longint deadline;
    frames = 2;
    power_up();
    configure(64, WATCHDOG_RESET);
    for (int f = 0; f < frames; f++)
      for (int e = 0; e < 2; e++)
        mesh_table[f][e] = nudged_mesh(e, f);
    expect_clean_range = 1;
    deadline           = cycle + 200_000;
    cycle_limit        = deadline + 20_000;
    cam_started        = '{0, 0};
    cam_done           = '{0, 0};
    mesh_started       = 0;

    fork
      camera_run(0, frames);
      camera_run(1, frames);
      mesh_late_row(frames);
    join_none
    #0;

    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, frames, maximum(int'(deadline - cycle), 1), "frames whose last mesh row came late");
    check_status(32'h0, 32'h0, "after frames whose last mesh row came late (rule: a late mesh row is legal)");
    check_frame_counters("after frames whose last mesh row came late");
    check_idle_streams();
  endtask

  // ==========================================================================
  // Test: one eye's source rows above the other's
  // ==========================================================================
  // At 160 rows a frame has six mesh rows, and every vertical step is 0.8.
  // Eye 1 reads +offset source rows (32 by default) lower in the image than
  // eye 0, so it needs that many more camera rows before its first output
  // row and eye 0 runs ahead of it. Eye 1's points lead every mesh row.
  // Eye 1's slices take mesh row 3 only once they have retired row 0 at
  // output row 31, and eye 0's row 3 waits behind those points, so eye 0
  // enters band 2 (rows 64 to 95) before its row 3 has arrived and pauses
  // there. Eye 0 never waits on its camera at this step, so the pause before
  // row 64 is the wait for the mesh row. The run ends once every stream has
  // sent row 96.
  localparam int EYE_LEAD_END_ROW = 96;

  task automatic test_eyelead();
    int      offset;
    longint  pause;
    longint  shortest;
    wdu_mesh level;
    wdu_mesh lower;
    if (!$value$plusargs("offset=%d", offset))
      offset = 32;
    power_up();
    configure(160, WATCHDOG_RESET);
    level = new(frame_rows);
    level.tilted(0);
    lower = new(frame_rows);
    lower.tilted(0);
    for (int c = 0; c < MESH_COLUMNS; c++)
      for (int r = 0; r < frame_rows / 32 + 1; r++)
        lower.py[c][r] += offset * 1024;
    mesh_table[0][0] = level;
    mesh_table[0][1] = lower;
    expect_clean_range = 1;
    mesh_first_eye     = 1;
    cycle_limit        = cycle + 220_000;

    start_traffic(1);
    wait_rows(EYE_LEAD_END_ROW, 200_000, "eye 1's source rows lower by the offset");

    // Eye 0's pause at the start of band 2
    shortest = -1;
    for (int k = 0; k < 4; k++) begin
      pause = row_first[k][64] - row_last[k][63];
      $display("stream %0d: %0d cycles from the end of row 63 to row 64, %0d from row 62 to row 63",
               k, pause, row_first[k][63] - row_last[k][62]);
      if (shortest < 0 || pause < shortest)
        shortest = pause;
    end
    if (shortest < 50)
      fail($sformatf("a stream of eye 0 paused only %0d cycles before row 64, so mesh row 3 was not late (test not run as planned)",
                     shortest));
    check_status(32'h0, 32'h0, "after eye 0 waited in band 2 for mesh row 3 (rule: a late mesh row is legal)");
  endtask

  // ==========================================================================
  // Test: vertical blanking longer than the watchdog
  // ==========================================================================
  // Both cameras run at one beat per cycle with a vertical blanking of W +
  // 10000 cycles, as at 3840 rows, where the blanking is four times the
  // reset value of WATCHDOG. Rows 0 to 2 of each mesh frame go out at once
  // and row 3 only once both cameras have started that frame, so the mesh
  // never leads the camera by more than the three rows that a slice holds
  // and no point waits between frames. Neither eye may be aborted, and
  // camera frame 1 comes out with mesh frame 1. The first output row needs
  // camera rows 0 to 3, so F (about 3200 cycles) stays below W = 15000, and
  // 2W stays below T - D - L.
  task automatic mesh_after_start(int frames, int early_rows);
    drivers_running++;
    for (int f = 0; f < frames && !traffic_stop; f++) begin
      mesh_send_rows(f, 0, early_rows - 1);
      mesh_idle(0);
      wait ((cam_started[0] > f && cam_started[1] > f) || traffic_stop);
      mesh_send_rows(f, early_rows, frame_rows / 32);
      mesh_idle(0);
    end
    drivers_running--;
  endtask

  task automatic test_blanking();
    int     watchdog;
    longint period;
    longint last;
    longint first;
    watchdog = 15_000;
    power_up();
    configure(96, watchdog);
    for (int f = 0; f < 3; f++)
      for (int e = 0; e < 2; e++)
        mesh_table[f][e] = nudged_mesh(e, f);
    expect_clean_range = 1;
    frame_blank        = watchdog + 10_000;
    period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
    cycle_limit        = cycle + 3 * period;
    cam_started        = '{0, 0};
    cam_done           = '{0, 0};
    mesh_started       = 0;

    fork
      camera_run(0, 2);
      camera_run(1, 2);
      mesh_after_start(3, 3);
    join_none
    #0;

    for (int e = 0; e < 2; e++)
      wait_eye_started(e, 2, 4, 2 * period, "camera frame 1 after a blanking longer than the watchdog");

    for (int e = 0; e < 2; e++) begin
      last  = eye_frame_end(e, 0);
      first = eye_frame_start(e, 1);
      $display("eye %0d: last pixel of frame 0 at cycle %0d, camera frame 1 at cycle %0d, first pixel at cycle %0d",
               e, last, cam_sof_cycle[e][1], first);
      if (last == 0 || cam_sof_cycle[e][1] - last <= watchdog)
        fail($sformatf("eye %0d waited %0d cycles between frames, not longer than the watchdog (test not run as planned)",
                       e, cam_sof_cycle[e][1] - last));
      if (first > 0 && first - cam_sof_cycle[e][1] >= watchdog)
        fail($sformatf("eye %0d took %0d cycles from the camera frame start to its first pixel, not below the watchdog (test not run as planned)",
                       e, first - cam_sof_cycle[e][1]));
    end
    for (int k = 0; k < STREAMS; k++)
      if (frames_started[k] >= 2 && (start_cam[k][1] != 1 || start_mesh[k][1] != 1))
        fail($sformatf("stream %0d sent camera frame %0d with mesh frame %0d as its second frame, expected camera frame 1 with mesh frame 1 (rule: frames follow in order)",
                       k, start_cam[k][1], start_mesh[k][1]));
    check_status(32'h0, 32'h0, "after a blanking longer than the watchdog (rule: a working eye is not aborted between frames)");
    check_frame_counters("after a blanking longer than the watchdog");
  endtask

  // ==========================================================================
  // Test: display link stall at the end of a frame
  // ==========================================================================
  // Every pixel ready of eye 0 falls in the cycle in which camera 0's last
  // beat of frame 0 is taken, while eye 0 still has its last rows to send,
  // and stays low for W + 8000 cycles. The watchdog aborts eye 0 inside the
  // blanking of W + 15000 cycles, with camera 0 between frames, but camera
  // 0 skips no frame and the abort must not count one. Each mesh frame goes
  // out when camera 1, which runs on, starts its frame, so eye 0's slices
  // hold no row of mesh frame 1 at the abort, and camera 0's frame 1 must
  // come out with mesh frame 1. F stays below W = 15000, and 2W below
  // T - D - L.
  task automatic test_linkstall();
    int     watchdog;
    longint period;
    longint stall_start;
    bit     seen;
    watchdog = 15_000;
    power_up();
    configure(96, watchdog);
    for (int f = 0; f < 3; f++)
      for (int e = 0; e < 2; e++)
        mesh_table[f][e] = nudged_mesh(e, f);
    expect_clean_range = 1;
    resync_eye[0]      = 1;
    cut_allowed_eye[0] = 1;
    frame_blank        = watchdog + 15_000;
    period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
    cycle_limit        = cycle + 4 * period;
    cam_started        = '{0, 0};
    cam_done           = '{0, 0};
    mesh_started       = 0;

    fork
      camera_run(0, 3);
      camera_run(1, 3);
      mesh_paced(3, 0, 1);
      begin
        drivers_running++;
        wait (cam_ended[0] > 0 || traffic_stop);
        for (int k = 0; k < 4; k++)
          ready_mode[k] = READY_LOW;
        for (int i = 0; i < watchdog + 8000 && !traffic_stop; i++)
          @(posedge clk);
        for (int k = 0; k < 4; k++)
          ready_mode[k] = READY_ALWAYS;
        drivers_running--;
      end
    join_none
    #0;

    // Abort within the blanking
    wait (cam_ended[0] > 0);
    stall_start = cycle;
    if (eye_frames(0) > 0)
      fail("eye 0 had sent all of frame 0 when camera 0 ended it (test not run as planned)");
    wait_status_bit(16, watchdog + 8000, seen);
    $display("eye 0's link stalled from cycle %0d, abort seen %0d cycles later, blanking %0d cycles",
             stall_start, cycle - stall_start, frame_blank);
    if (!seen)
      fail("STATUS bit 16 not set while eye 0's link was stalled (rule: the watchdog aborts a stalled eye)");
    else if (cam_started[0] > 1)
      fail("eye 0 aborted only after camera 0 started frame 1 (test not run as planned)");

    // Eye 0's next frame
    wait_eye_started(0, 2, 2, 2 * period, "camera 0's frame 1 after the abort (rule: an abort after the camera's last row is not counted)");
    wait_eye_started(1, 2, 2, period, "eye 1 in frame 1 (rule: the other eye runs on)");
    for (int k = 0; k < 4; k++)
      if (frames_started[k] >= 2) begin
        $display("stream %0d: camera frame %0d with mesh frame %0d after the abort", k, start_cam[k][1], start_mesh[k][1]);
        if (start_cam[k][1] != 1 || start_mesh[k][1] != 1)
          fail($sformatf("stream %0d resumed with camera frame %0d and mesh frame %0d, expected camera frame 1 with mesh frame 1 (rule: an abort after the camera's last row is not counted)",
                         k, start_cam[k][1], start_mesh[k][1]));
      end
    check_status(32'h0001_0000, 32'h0, "after eye 0's link stalled at the end of frame 0");
    check_frame_counters("after eye 0's link stalled at the end of frame 0");
  endtask

  // ==========================================================================
  // Test: both display links held at the end of a 32-row frame
  // ==========================================================================
  // Every pixel ready falls once the slowest stream has sent +row rows of
  // frame 0 (22 by default) and stays low for 2W. The cameras run on up to
  // their caps, which lie past row 31, so both send their last row of
  // frame 0 less than W after the last pixel and both aborts end an output
  // frame after its camera's last row. Neither abort may be counted. At 32
  // rows the frame is its own last mesh band. Each mesh frame goes out when
  // camera 1 starts that frame, so camera frame 1 may come out with mesh
  // frame 1 or be lost, and every later camera frame must come out with the
  // mesh frame of its number. The blanking of 2W + 4000 cycles lets the
  // links resume before frame 1 starts.

  // Every stream of the eye is at least rows rows into camera frame camera,
  // or past it
  function automatic bit eye_reached_camera(int eye, int camera, int rows);
    for (int k = 4 * eye; k < 4 * eye + 4; k++) begin
      if (frames_started[k] == 0 || last_cam[k] < camera)
        return 0;
      if (last_cam[k] == camera && in_frame[k] && pos_v[k] < rows)
        return 0;
    end
    return 1;
  endfunction

  task automatic test_linkhold();
    int          watchdog;
    int          hold_row;
    int          first;
    longint      period;
    longint      stall_start;
    longint      start;
    longint      last_row [2];
    longint      abort_seen [2];
    logic [31:0] status;
    if (!$value$plusargs("row=%d", hold_row))
      hold_row = 22;
    watchdog = 12_000;
    power_up();
    configure(32, watchdog);
    for (int f = 0; f < 3; f++)
      for (int e = 0; e < 2; e++)
        mesh_table[f][e] = nudged_mesh(e, f);
    expect_clean_range = 1;
    resync_eye         = '{1, 1};
    cut_allowed_eye    = '{1, 1};
    frame_blank        = 2 * watchdog + 4000;
    period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
    cycle_limit        = cycle + 4 * period;
    cam_started        = '{0, 0};
    cam_done           = '{0, 0};
    mesh_started       = 0;
    last_row           = '{0, 0};

    fork
      camera_run(0, 3);
      camera_run(1, 3);
      mesh_paced(3, 0, 1);
      begin
        drivers_running++;
        while (fewest_rows() < hold_row && !traffic_stop)
          @(posedge clk);
        ready_mode = '{default: READY_LOW};
        for (int i = 0; i < 2 * watchdog && !traffic_stop; i++)
          @(posedge clk);
        ready_mode = '{default: READY_ALWAYS};
        drivers_running--;
      end
      begin
        wait (cam_ended[0] > 0 || traffic_stop);
        last_row[0] = cycle;
      end
      begin
        wait (cam_ended[1] > 0 || traffic_stop);
        last_row[1] = cycle;
      end
    join_none
    #0;

    // Both aborts
    while (fewest_rows() < hold_row)
      @(posedge clk);
    stall_start = cycle;
    for (int e = 0; e < 2; e++)
      if (eye_frames(e) > 0)
        fail($sformatf("eye %0d had sent all of frame 0 when the links were held (test not run as planned)", e));
    abort_seen = '{0, 0};
    while ((abort_seen[0] == 0 || abort_seen[1] == 0) && cycle - stall_start < 2 * watchdog) begin
      reg_read(ADDR_STATUS, status);
      for (int e = 0; e < 2; e++)
        if (abort_seen[e] == 0 && status[16 + e])
          abort_seen[e] = cycle;
    end
    for (int e = 0; e < 2; e++) begin
      $display("eye %0d: links held from cycle %0d, camera %0d's last beat of frame 0 at cycle %0d, abort seen at cycle %0d (W %0d)",
               e, stall_start, e, last_row[e], abort_seen[e], watchdog);
      if (abort_seen[e] == 0)
        fail($sformatf("STATUS bit %0d not set while both links were held (rule: the watchdog aborts a stalled eye)", 16 + e));
      if (last_row[e] == 0 || last_row[e] >= stall_start + watchdog)
        fail($sformatf("camera %0d had not sent its last row of frame 0 W after the links were held (test not run as planned)", e));
      if (cam_started[e] > 1)
        fail($sformatf("camera %0d started frame 1 before the abort was seen (test not run as planned)", e));
    end

    // Camera frame 2 of both eyes
    start = cycle;
    while (!(eye_reached_camera(0, 2, 2) && eye_reached_camera(1, 2, 2)) && cycle - start < 2 * period)
      @(posedge clk);
    for (int e = 0; e < 2; e++)
      if (!eye_reached_camera(e, 2, 2))
        fail($sformatf("eye %0d: not every stream sent 2 rows of camera frame 2 in %0d cycles (rule: an abort after the camera's last row is not counted)",
                       e, 2 * period));

    // Pairings after the aborts
    for (int k = 0; k < STREAMS; k++) begin
      first = (frames_started[k] > 1) ? start_cam[k][1] : 1;
      for (int n = 1; n < frames_started[k] && n < MAX_FRAMES; n++) begin
        $display("stream %0d output frame %0d: camera frame %0d with mesh frame %0d", k, n, start_cam[k][n], start_mesh[k][n]);
        if (start_cam[k][n] != first + n - 1 || start_mesh[k][n] != first + n - 1 || first < 1 || first > 2)
          fail($sformatf("stream %0d output frame %0d is camera frame %0d with mesh frame %0d, expected camera frame 1 with mesh frame 1 or lost, and every later camera frame with the mesh frame of its number (rule: an abort after the camera's last row is not counted)",
                         k, n, start_cam[k][n], start_mesh[k][n]));
      end
    end
    check_status(32'h0003_0000, 32'h0, "after both links were held at the end of frame 0");
    check_frame_counters("after both links were held at the end of frame 0");
  endtask

  // ==========================================================================
  // Test: display link stall in the last mesh band
  // ==========================================================================
  // Eye 1's pixel readies fall as camera 1 ends frame 0, while eye 1 sends
  // its last band and its slices already hold row 0 of mesh frame 1. The
  // abort in the blanking is not counted and takes mesh frame 1 with it, so
  // eye 1 drops camera frame 1 as older than mesh frame 2. Camera frames 2
  // and 3 must then come out with mesh frames 2 and 3, and no later
  // blanking may abort the eye. The mesh sends rows 0 to 2 of each frame at
  // once and the rest after both camera frame starts, eye 1's points first.
  //
  // Camera 1 waits in frame 1 until eye 0 takes mesh row 3 of frame 1,
  // which is F plus 32 rows, so the cameras start their frames on a common
  // period instead of after a fixed blanking. A frame given as skipped
  // sends no beat, and its period is marked skipped at its due cycle.
  task automatic camera_synced(int eye, int frames, longint first, longint period, int skipped = -1);
    drivers_running++;
    for (int f = 0; f < frames && !traffic_stop; f++) begin
      while (cycle < first + f * period && !traffic_stop)
        @(posedge clk);
      if (cycle > first + f * period)
        fail($sformatf("camera %0d ended frame %0d at cycle %0d, after its next frame start was due (test not run as planned)",
                       eye, f - 1, cycle));
      if (f == skipped) begin
        skip_period(eye);
        continue;
      end
      camera_send(eye, -1);
    end
    cam_done[eye] = 1;
    drivers_running--;
  endtask

  task automatic test_lastband();
    int          watchdog;
    longint      period;
    longint      stall_start;
    longint      deadline;
    longint      last;
    longint      first;
    logic [31:0] status;
    bit          seen;

    // F (under 4000 cycles) < W, W + 2000 < Vb for the stall, and Vb above
    // camera 1's wait of F plus 32 rows in frame 1
    watchdog = 8000;
    power_up();
    configure(96, watchdog);
    for (int f = 0; f < 5; f++)
      for (int e = 0; e < 2; e++)
        mesh_table[f][e] = nudged_mesh(e, f);
    expect_clean_range = 1;
    resync_eye[1]      = 1;
    cut_allowed_eye[1] = 1;
    mesh_first_eye     = 1;
    frame_blank        = 38_000;
    period             = longint'(frame_rows) * ROW_BEATS + frame_blank;
    cycle_limit        = cycle + 4 * period;
    cam_started        = '{0, 0};
    cam_done           = '{0, 0};
    mesh_started       = 0;

    fork
      camera_synced(0, 4, cycle + 16, period);
      camera_synced(1, 4, cycle + 16, period);
      mesh_after_start(5, 3);
      begin
        drivers_running++;
        wait (cam_ended[1] > 0 || traffic_stop);
        for (int k = 4; k < STREAMS; k++)
          ready_mode[k] = READY_LOW;
        for (int i = 0; i < watchdog + 2000 && !traffic_stop; i++)
          @(posedge clk);
        for (int k = 4; k < STREAMS; k++)
          ready_mode[k] = READY_ALWAYS;
        drivers_running--;
      end
    join_none
    #0;

    // Abort in the blanking after frame 0
    wait (cam_ended[1] > 0);
    stall_start = cycle;
    for (int k = 4; k < STREAMS; k++)
      if (!in_frame[k] || pos_v[k] < frame_rows - 32)
        fail($sformatf("stream %0d was not in the last band of frame 0 when camera 1 ended it (test not run as planned)", k));
    wait_status_bit(17, watchdog + 2000, seen);
    $display("eye 1's link stalled from cycle %0d, abort seen %0d cycles later, blanking %0d cycles",
             stall_start, cycle - stall_start, frame_blank);
    if (!seen)
      fail("STATUS bit 17 not set while eye 1's link was stalled (rule: the watchdog aborts a stalled eye)");
    else if (cam_started[1] > 1)
      fail("eye 1 aborted only after camera 1 started frame 1 (test not run as planned)");
    check_status(expected_range_bits() | 32'h0002_0000, 32'h0, "after eye 1's link stalled in its last band of frame 0");
    reg_write(ADDR_STATUS, 32'h0002_0000);

    // No later abort
    // The abort bit is polled until every stream of eye 1 is four rows into
    // camera frame 3, past the blanking after frame 2.
    deadline = cycle + 3 * period;
    seen     = 0;
    while (!seen && !eye_started(1, 3, 4) && cycle < deadline) begin
      reg_read(ADDR_STATUS, status);
      seen = status[17];
    end
    if (seen) begin
      fail($sformatf("eye 1 aborted again with camera 1 at frame %0d, %0d frames ended, eye 1 %0d frames finished (rule: a frame start after no pixel since an abort is the only started frame)",
                     cam_started[1] - 1, cam_ended[1], eye_frames(1)));
      return;
    end
    if (!eye_started(1, 3, 4))
      fail($sformatf("eye 1: not every stream sent 4 rows of camera frame 3 by cycle %0d (rule: abort in the last mesh band loses one more frame)", cycle));
    $display("eye 1 four rows into its third output frame at cycle %0d, camera 1 started frame 3 at cycle %0d, no second abort",
             cycle, cam_sof_cycle[1][3]);

    // Pairings after the abort
    for (int k = 4; k < STREAMS; k++)
      for (int n = 1; n <= 2 && n < frames_started[k]; n++)
        check_pairing(k, n, n + 1, "abort in the last mesh band");
    wait_eye_started(0, 4, 4, period, "eye 0 in camera frame 3 (rule: the other eye runs on)");
    for (int k = 0; k < 4; k++)
      for (int n = 0; n < 4 && n < frames_started[k]; n++)
        if (start_cam[k][n] != n || start_mesh[k][n] != n)
          fail($sformatf("stream %0d output frame %0d is camera frame %0d with mesh frame %0d (rule: frames follow in order)",
                         k, n, start_cam[k][n], start_mesh[k][n]));

    // Relations of the case
    last = 0;
    for (int k = 4; k < STREAMS; k++)
      for (int n = 0; n < frames_done[k] && n < MAX_FRAMES; n++)
        if (done_mesh[k][n] == 2 && frame_ends[k][n] > last)
          last = frame_ends[k][n];
    first = eye_frame_start(1, 2);
    $display("eye 1: last pixel of mesh frame 2 at cycle %0d, camera frame 3 at cycle %0d, first pixel at cycle %0d",
             last, cam_sof_cycle[1][3], first);
    if (last == 0 || cam_sof_cycle[1][3] - last <= watchdog)
      fail($sformatf("eye 1 waited %0d cycles after mesh frame 2, not longer than the watchdog (test not run as planned)",
                     cam_sof_cycle[1][3] - last));
    if (first < 0 || first - cam_sof_cycle[1][3] >= watchdog)
      fail($sformatf("eye 1 took %0d cycles from camera frame 3's start to its first pixel, not below the watchdog (test not run as planned)",
                     first - cam_sof_cycle[1][3]));

    check_status(expected_range_bits(), 32'h0, "after eye 1's frames 2 and 3 (rule: one abort for a link stall in the last band)");
    check_frame_counters("after eye 1's link stalled in its last band of frame 0");
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================
  // Stops the drivers and holds every input valid and every pixel ready
  // high. The held beats carry no frame start and no mesh point.
  task automatic hold_inputs_valid();
    traffic_stop = 1;
    @(posedge clk);
    @(negedge clk);
    wait (drivers_running == 0);
    traffic_stop = 0;
    cam_valid   = 2'b11;
    cam_data[0] = '0;
    cam_data[1] = '0;
    cam_sof     = 2'b00;
    cam_eol     = 2'b00;
    mesh_valid  = 1'b1;
    mesh_data   = '0;
    for (int k = 0; k < STREAMS; k++)
      ready_mode[k] = READY_ALWAYS;
    @(posedge clk);
  endtask

  task automatic release_inputs();
    @(negedge clk);
    cam_valid  = 2'b00;
    mesh_valid = 1'b0;
  endtask

  // Asserts rst_n offset_fraction of a period after a clock edge
  task automatic core_reset_at(real offset_fraction);
    @(posedge clk);
    #(offset_fraction * period_ns);
    rst_n = 1'b0;
    restart_monitors();
  endtask

  // Releases rst_n at a falling edge of cfg_clk and raises a read of
  // WATCHDOG with it, which the next cfg_clk edge sees. The read must give
  // the reset value.
  task automatic core_release(string what);
    logic [31:0] data;
    bit          acked;
    @(negedge cfg_clk);
    rst_n = 1'b1;
    reg_drive(1'b0, ADDR_WATCHDOG, '0);
    reg_finish(data, acked);
    if (data !== WATCHDOG_RESET)
      fail($sformatf("WATCHDOG %h in the first access after rst_n (%s), expected %h", data, what, WATCHDOG_RESET));
    data_seed = data_seed + 1;
  endtask

  // Core reset in mid-traffic with every input valid and a register
  // access pending. The port acknowledges every access during the reset
  // with read data 0 and drops writes.
  task automatic traffic_core_reset(real offset_fraction, int access, logic [31:0] watchdog);
    logic [31:0] data;
    bit          acked;
    string       what;

    wait (in_frame[0] || cycle > cycle_limit - 10_000);
    hold_inputs_valid();
    case (access)
      0:       reg_start(1'b0, ADDR_WATCHDOG, '0);
      1:       reg_start(1'b1, ADDR_WATCHDOG, 32'h0000_1234);
      default: reg_start(1'b0, ADDR_ID, '0);
    endcase
    core_reset_at(offset_fraction);
    reg_finish(data, acked);
    what = $sformatf("rst_n at %.1f of a cycle", offset_fraction);
    $display("access %0d pending across %s gave %h", access, what, data);
    if (access == 0 && data !== watchdog && data !== 32'h0)
      fail($sformatf("read across %s gave %h, neither %h nor 0 (rule: no torn read)", what, data, watchdog));
    if (access == 2 && data !== ID_VALUE && data !== 32'h0)
      fail($sformatf("read of ID across %s gave %h (rule: no torn read)", what, data));

    // Accesses while the core is in reset
    reg_read(ADDR_ID, data);
    if (data !== 32'h0)
      fail($sformatf("ID read during a core reset gave %h, expected 0", data));
    reg_write(ADDR_WATCHDOG, 32'h0000_5678);
    reg_read(ADDR_WATCHDOG, data);
    if (data !== 32'h0)
      fail($sformatf("WATCHDOG read during a core reset gave %h, expected 0", data));
    release_inputs();
    repeat (2)
      @(posedge clk);
    core_release(what);

    reg_expect(ADDR_FRAME_ROWS, FRAME_ROWS_RESET, "after a core reset");
    reg_expect(ADDR_STATUS, 32'h0, "after a core reset");
    reg_expect(ADDR_FRAMES_EYE0, 32'h0, "after a core reset");
    reg_expect(ADDR_FRAMES_EYE1, 32'h0, "after a core reset");
    reg_expect(ADDR_CYCLES, 32'h0, "after a core reset");
    reg_expect(ADDR_ID, ID_VALUE, "after a core reset");
  endtask

  // Configuration reset with an access pending and reg_req held high
  // through it. The host drops reg_req before the release and raises a read
  // of WATCHDOG with the release, which the next cfg_clk edge sees.
  task automatic config_reset(real offset_ns, bit write, logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    bit          acked;

    reg_start(write, ADDR_WATCHDOG, new_value);
    @(posedge cfg_clk);
    #(offset_ns);
    cfg_rst_n = 1'b0;
    repeat (6)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_drive(1'b0, ADDR_WATCHDOG, '0);
    reg_finish(data, acked);
    $display("WATCHDOG after cfg_rst_n at %.1f ns with a %s pending: %h", offset_ns, write ? "write" : "read", data);
    if (data !== old_value && !(write && data === new_value))
      fail($sformatf("WATCHDOG after a configuration reset %h, expected %h%s", data, old_value,
                     write ? $sformatf(" or %h", new_value) : ""));
    reg_write(ADDR_WATCHDOG, old_value);
    reg_expect(ADDR_WATCHDOG, old_value, "written after a configuration reset");
  endtask

  // Core reset swept through register accesses. A read of ID is cut at
  // every 2 ns step from reg_req to its acknowledge, and a write to WATCHDOG
  // every 10 ns on the odd nanoseconds between them.
  task automatic register_reset_sweep();
    logic [31:0] data;
    bit          acked;
    realtime     start;
    int          span;
    int          zeros;
    int          values;
    zeros  = 0;
    values = 0;
    reg_start(1'b0, ADDR_ID, '0);
    start = $realtime;
    reg_finish(data, acked);
    span = int'($realtime - start) + 5;
    $display("a read takes %.1f ns from reg_req to the edge that sees reg_ack", $realtime - start);

    for (int step = 0; step <= span; step++) begin
      for (int write = 0; write < 2; write++) begin
        if (write ? (step % 10 != 1) : (step % 2 != 0))
          continue;
        if (write)
          reg_start(1'b1, ADDR_WATCHDOG, 32'hc3c3_3c3c);
        else
          reg_start(1'b0, ADDR_ID, '0);
        #(step * 1.0);
        rst_n = 1'b0;
        reg_finish(data, acked);
        if (!write) begin
          if (data !== ID_VALUE && data !== 32'h0)
            fail($sformatf("read of ID with rst_n asserted %0d ns into the access gave %h (rule: true value or 0)", step, data));
          zeros  += (data === 32'h0);
          values += (data === ID_VALUE);
        end
        repeat (4)
          @(posedge clk);
        core_release($sformatf("rst_n %0d ns into the access", step));
      end
    end
    $display("reads across rst_n at 2 ns steps: %0d gave the value, %0d gave 0", values, zeros);
  endtask

  task automatic test_resets();
    real         offsets [3];
    logic [31:0] watchdog;
    offsets  = '{0.1, 0.5, 0.9};
    watchdog = 32'h5a5a_a5a5;
    power_up();
    cycle_limit = cycle + 120_000;

    // ---- Core reset in mid-traffic at three offsets ------------------------
    for (int i = 0; i < 3; i++) begin
      configure(32, watchdog);
      for (int f = 0; f < 2; f++) begin
        mesh_table[f][0] = identity_mesh(0, 0);
        mesh_table[f][1] = identity_mesh(129, 385);
      end
      start_traffic(2);
      traffic_core_reset(offsets[i], i, watchdog);
      repeat (4)
        @(posedge clk);
    end

    // ---- Core reset swept through register accesses -------------------------
    register_reset_sweep();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  task automatic test_registers();
    logic [15:0] unlisted [6];
    real         offsets [3];
    logic [31:0] status;
    logic [31:0] data;
    int          lowest;

    unlisted = '{16'h0018, 16'h001C, 16'h0040, 16'hFFFC, 16'h0002, 16'h0005};
    offsets  = '{0.1, 0.5, 0.9};
    power_up();
    cycle_limit = cycle + 200_000;

    // ---- Reset values ------------------------------------------------------
    reg_expect(ADDR_ID, ID_VALUE, "reset value");
    reg_expect(ADDR_FRAME_ROWS, FRAME_ROWS_RESET, "reset value");
    reg_expect(ADDR_WATCHDOG, WATCHDOG_RESET, "reset value");
    reg_expect(ADDR_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_FRAMES_EYE0, 32'h0, "reset value");
    reg_expect(ADDR_FRAMES_EYE1, 32'h0, "reset value");
    for (int k = 0; k < STREAMS; k++)
      reg_expect(ADDR_CYCLES + 16'(4 * k), 32'h0, "reset value");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, "unlisted address");

    // ---- Access types ------------------------------------------------------
    reg_write(ADDR_ID, 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, "read-only");
    reg_write(ADDR_FRAME_ROWS, 96);
    reg_expect(ADDR_FRAME_ROWS, 96, "read-write");
    reg_write(ADDR_FRAME_ROWS, 32'hffff_f040);
    reg_expect(ADDR_FRAME_ROWS, 32'h0000_0040, "12-bit field");
    reg_write(ADDR_WATCHDOG, 32'ha5a5_5a5a);
    reg_expect(ADDR_WATCHDOG, 32'ha5a5_5a5a, "read-write");
    reg_write(ADDR_WATCHDOG, 32'h0);
    reg_expect(ADDR_WATCHDOG, 32'h0, "read-write");
    reg_write(ADDR_STATUS, 32'hffff_ffff);
    reg_expect(ADDR_STATUS, 32'h0, "write-one-to-clear sets nothing");
    reg_write(ADDR_FRAMES_EYE0, 32'hffff_ffff);
    reg_write(ADDR_FRAMES_EYE1, 32'hffff_ffff);
    reg_expect(ADDR_FRAMES_EYE0, 32'h0, "read-only");
    reg_expect(ADDR_FRAMES_EYE1, 32'h0, "read-only");
    for (int k = 0; k < STREAMS; k++) begin
      reg_write(ADDR_CYCLES + 16'(4 * k), 32'hffff_ffff);
      reg_expect(ADDR_CYCLES + 16'(4 * k), 32'h0, "read-only");
    end
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hffff_ffff);
    reg_expect(ADDR_ID, ID_VALUE, "after writes to unlisted addresses");
    reg_expect(ADDR_FRAME_ROWS, 32'h0000_0040, "after writes to unlisted addresses");
    reg_expect(ADDR_WATCHDOG, 32'h0, "after writes to unlisted addresses");
    reg_expect(ADDR_STATUS, 32'h0, "after writes to unlisted addresses");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, "unlisted address after writes");

    // ---- Range errors and configuration resets in one frame ----------------
    // Eye 0 is clamped at the bottom edge. Eye 1 is clamped at the west edge
    // in strip 0 and at the top edge in its first output rows. The
    // configuration resets fall in the first rows of the frame, and the
    // counters and status read afterwards show that the core ran on.
    configure(32, WATCHDOG_RESET);
    mesh_table[0][0] = identity_mesh(0, 8 * 1024);
    mesh_table[0][1] = identity_mesh(-40 * 1024, -3 * 1024);
    cam_gap_percent  = 3;
    start_traffic(1);
    for (int i = 0; i < 3; i++) begin
      reg_expect(ADDR_FRAME_ROWS, 32, "register traffic before a configuration reset");
      config_reset(offsets[i], i != 1, WATCHDOG_RESET, 32'h0f0f_f0f0 + i);
    end
    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, 1, 120_000, "frame with range errors");
    reg_expect(ADDR_FRAME_ROWS, 32, "after configuration resets");
    check_status(expected_range_bits(), 32'h0, "range errors");
    check_frame_counters("after one frame");
    check_cycle_counters();
    check_idle_streams();

    reg_read(ADDR_STATUS, status);
    lowest = -1;
    for (int b = 31; b >= 0; b--)
      if (status[b])
        lowest = b;
    if (lowest < 0) begin
      fail("no STATUS bit set to clear");
    end
    else begin
      reg_write(ADDR_STATUS, 32'h0);
      reg_expect(ADDR_STATUS, status, "a write of zero clears nothing");
      reg_write(ADDR_STATUS, 32'h1 << lowest);
      reg_expect(ADDR_STATUS, status & ~(32'h1 << lowest), "one bit cleared");
      reg_write(ADDR_STATUS, 32'hffff_ffff);
      reg_expect(ADDR_STATUS, 32'h0, "all bits cleared");
    end
    reg_read(ADDR_CYCLES, data);
    if (data == 0)
      fail("CYCLES_0 is zero after a frame");
  endtask

  // ==========================================================================
  // Test: frame height lock
  // ==========================================================================
  // The raw distributor forwards a frame start a few cycles after the camera
  // port takes it. The wait keeps a write clear of that window, where its
  // outcome is free.
  task automatic wait_camera_start(int eye);
    wait (cam_started[eye] > 0);
    repeat (32)
      @(posedge clk);
  endtask

  // Camera 1 starts 3000 cycles after camera 0, so that one write falls
  // while only eye 0 has started.
  task automatic test_lock();
    logic [31:0] watchdog;
    power_up();
    cycle_limit = cycle + 100_000;

    // ---- Before the first frame start --------------------------------------
    reg_expect(ADDR_ID, ID_VALUE, "layout revision");
    reg_expect(ADDR_FRAME_ROWS, FRAME_ROWS_RESET, "reset value");
    reg_write(ADDR_FRAME_ROWS, 64);
    reg_expect(ADDR_FRAME_ROWS, 64, "written before the first frame start");
    configure(32, WATCHDOG_RESET);
    mesh_table[0][0] = identity_mesh(0, 0);
    mesh_table[0][1] = identity_mesh(257, 129);

    cam_started  = '{0, 0};
    cam_done     = '{0, 0};
    mesh_started = 0;
    fork
      camera_run(0, 1);
      mesh_run(0, 1);
      begin
        wait (cam_started[0] > 0);
        repeat (3000)
          @(posedge clk);
        camera_run(1, 1);
      end
    join_none
    #0;

    // ---- Camera 0 alone ----------------------------------------------------
    wait_camera_start(0);
    reg_write(ADDR_FRAME_ROWS, 96);
    reg_expect(ADDR_FRAME_ROWS, 32, "written while only camera 0 had started");
    if (cam_started[1] != 0)
      fail("camera 1 started before the write was read back (test not run as planned)");

    // ---- Both cameras ------------------------------------------------------
    wait_camera_start(1);
    reg_write(ADDR_FRAME_ROWS, FRAME_ROWS_RESET);
    reg_expect(ADDR_FRAME_ROWS, 32, "written after both cameras started");
    watchdog = 32'h0008_0000;
    reg_write(ADDR_WATCHDOG, watchdog);
    reg_expect(ADDR_WATCHDOG, watchdog, "written while FRAME_ROWS is locked");

    // ---- Frame at the height in use ----------------------------------------
    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, 1, 60_000, "frame after writes to a locked FRAME_ROWS");
    reg_expect(ADDR_FRAME_ROWS, 32, "after the frame");
    check_status(expected_range_bits(), 32'h0, "after the frame");
    check_frame_counters("after the frame");
    check_idle_streams();
  endtask

  // ==========================================================================
  // Test: frame height lock across resets
  // ==========================================================================
  // Configuration reset with a FRAME_ROWS write pending, asserted 0.5 ns
  // after the given number of cfg_clk edges into the access. A second write
  // to FRAME_ROWS rises with the release, so the next cfg_clk edge sees it.
  task automatic frame_rows_config_reset(int edges, logic [31:0] pending, logic [31:0] first);
    logic [31:0] data;
    bit          acked;
    reg_start(1'b1, ADDR_FRAME_ROWS, pending);
    repeat (edges)
      @(posedge cfg_clk);
    #0.5;
    if (reg_ack !== 1'b0)
      fail("the FRAME_ROWS write was acknowledged before the configuration reset (test not run as planned)");
    cfg_rst_n = 1'b0;
    repeat (6)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_drive(1'b1, ADDR_FRAME_ROWS, first);
    reg_finish(data, acked);
  endtask

  // Core reset with a register access in flight, asserted once the access
  // has crossed to the core. Every input is held valid through it.
  task automatic frame_core_reset(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] data);
    bit acked;
    hold_inputs_valid();
    reg_start(write, address, value);
    repeat (4)
      @(posedge cfg_clk);
    core_reset_at(0.5);
    reg_finish(data, acked);
  endtask

  task automatic test_lockresets();
    logic [31:0] watchdog;
    logic [31:0] data;
    bit          acked;
    watchdog = 32'h0008_0000;
    power_up();
    cycle_limit = cycle + 160_000;
    configure(32, watchdog);

    // ---- Configuration reset before any frame start ------------------------
    frame_rows_config_reset(1, 96, 64);
    reg_expect(ADDR_FRAME_ROWS, 64, "written in the first cycle after a configuration reset, no frame started");
    reg_write(ADDR_FRAME_ROWS, 32);
    reg_expect(ADDR_FRAME_ROWS, 32, "written before the first frame start");

    // ---- Configuration reset in a locked frame -----------------------------
    // The reset falls after the core has performed the pending write and
    // before its acknowledge.
    for (int f = 0; f < 2; f++) begin
      mesh_table[f][0] = identity_mesh(0, 0);
      mesh_table[f][1] = identity_mesh(257, 129);
    end
    start_traffic(2);
    wait_camera_start(0);
    wait_camera_start(1);
    reg_write(ADDR_FRAME_ROWS, 64);
    reg_expect(ADDR_FRAME_ROWS, 32, "written after the frame start");
    frame_rows_config_reset(6, 96, 64);
    reg_expect(ADDR_FRAME_ROWS, 32, "written across and in the first cycle after a configuration reset, locked");
    reg_expect(ADDR_WATCHDOG, watchdog, "after a configuration reset alone");
    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, 1, 60_000, "frame 0 across a configuration reset");
    check_frame_counters("after frame 0");

    // ---- Core reset in frame 1 ---------------------------------------------
    wait (frames_done[0] > 0 && in_frame[0]);
    frame_core_reset(1'b1, ADDR_FRAME_ROWS, 64, data);
    reg_read(ADDR_FRAME_ROWS, data);
    if (data !== 32'h0)
      fail($sformatf("FRAME_ROWS read during a core reset gave %h, expected 0", data));
    release_inputs();
    repeat (2)
      @(posedge clk);
    @(negedge cfg_clk);
    rst_n = 1'b1;
    reg_drive(1'b0, ADDR_FRAME_ROWS, '0);
    reg_finish(data, acked);
    if (data !== FRAME_ROWS_RESET)
      fail($sformatf("FRAME_ROWS %h in the first access after a core reset in a locked frame, expected %h",
                     data, FRAME_ROWS_RESET));
    data_seed++;
    reg_expect(ADDR_STATUS, 32'h0, "after a core reset");
    reg_expect(ADDR_FRAMES_EYE0, 32'h0, "after a core reset");
    reg_expect(ADDR_FRAMES_EYE1, 32'h0, "after a core reset");

    // ---- Camera 1 alone, then a core reset ---------------------------------
    // A height of 64 here and 32 after the reset tells the write in the
    // first cycle after the release from the height before it.
    frame_rows = 64;
    reg_write(ADDR_FRAME_ROWS, 64);
    reg_expect(ADDR_FRAME_ROWS, 64, "written after a core reset in a locked frame");
    mesh_table[0][0] = identity_mesh(0, 0);
    mesh_table[0][1] = identity_mesh(257, 129);
    cam_started  = '{0, 0};
    cam_done     = '{0, 0};
    mesh_started = 0;
    fork
      camera_run(1, 1);
      mesh_run(0, 1);
    join_none
    #0;
    wait_camera_start(1);
    reg_write(ADDR_FRAME_ROWS, 32);
    reg_expect(ADDR_FRAME_ROWS, 64, "written while only camera 1 had started");

    frame_core_reset(1'b0, ADDR_ID, '0, data);
    if (data !== ID_VALUE && data !== 32'h0)
      fail($sformatf("read of ID across a core reset gave %h (rule: true value or 0)", data));
    release_inputs();
    repeat (2)
      @(posedge clk);
    @(negedge cfg_clk);
    rst_n = 1'b1;
    reg_drive(1'b1, ADDR_FRAME_ROWS, 32);
    reg_finish(data, acked);
    data_seed++;
    reg_expect(ADDR_FRAME_ROWS, 32, "written in the first cycle after a core reset");

    // ---- Frame at the height written after the reset -----------------------
    frame_rows = 32;
    mesh_table[0][0] = identity_mesh(0, 0);
    mesh_table[0][1] = identity_mesh(257, 129);
    start_traffic(1);
    wait_camera_start(0);
    wait_camera_start(1);
    reg_write(ADDR_FRAME_ROWS, 64);
    reg_expect(ADDR_FRAME_ROWS, 32, "written after the frame start that follows a core reset");
    for (int e = 0; e < 2; e++)
      wait_eye_frames(e, 1, 60_000, "frame after a core reset");
    check_status(expected_range_bits(), 32'h0, "after the frame");
    check_frame_counters("after the frame");
    check_idle_streams();
  endtask

  // ==========================================================================
  // Tests in sequence
  // ==========================================================================
  // A run may list several tests, or several variants, separated by commas.
  // Between two of them the drivers stop, every input goes idle and the
  // bench state returns to its start, and the next test begins with its own
  // power-up.
  typedef string name_list [$];

  function automatic name_list split_names(string text);
    name_list names;
    int       start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return names;
  endfunction

  task automatic restart_bench();
    cycle_limit  = cycle + 50_000;
    traffic_stop = 1;
    @(posedge clk);
    wait (drivers_running == 0);
    @(negedge clk);
    traffic_stop = 0;
    monitors_on  = 0;
    cam_valid    = 2'b00;
    cam_sof      = 2'b00;
    cam_eol      = 2'b00;
    mesh_valid   = 1'b0;
    mesh_data    = '0;

    // ---- Stimulus ----------------------------------------------------------
    cam_started       = '{0, 0};
    cam_done          = '{0, 0};
    cam_ended         = '{0, 0};
    cam_gap_percent   = 0;
    frame_blank       = 16;
    mesh_started      = 0;
    mesh_gap_percent  = 0;
    mesh_hole_percent = 0;
    mesh_shuffle      = 0;
    mesh_first_eye    = 0;
    mesh_pause_column = -1;
    mesh_pause_cycles = 0;
    camera_one_resume = 0;
    camera_one_end    = 0;
    cam_stop_cycle    = '{0, 0};
    for (int e = 0; e < 2; e++)
      for (int f = 0; f < MAX_FRAMES; f++)
        cam_skipped[e][f] = 0;

    // ---- Monitors ----------------------------------------------------------
    restart_monitors();
    frame_mesh         = '{default: 0};
    frame_cam          = '{default: 0};
    frames_cut         = '{default: 0};
    pixels_seen        = '{default: 0};
    frame_first        = '{default: 0};
    ready_mode         = '{default: READY_ALWAYS};
    ready_percent      = 100;
    resync_eye         = '{0, 0};
    cut_allowed_eye    = '{0, 0};
    expect_clean_range = 0;
    lead_max           = '{0, 0};
    hold_stream        = -1;
    hold_crossed       = 0;
    pixel_faults       = '{default: 0};
    eye_last_pixel     = '{0, 0};
    eye_gap_max        = '{0, 0};
    eye_gap_end        = '{0, 0};
    fault_stream       = -1;
    row_index          = '{default: -1};
    data_seed          = seed;
    random_state       = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  task automatic run_test(string name);
    $display("test %s %s seed %0d period %0.3f ns", name, variant, seed, period_ns);
    case (name)
      "workload":   test_workload();
      "frames":     test_frames();
      "lead":       test_lead();
      "camstop":    test_camstop();
      "latemesh":   test_latemesh();
      "blanking":   test_blanking();
      "linkstall":  test_linkstall();
      "linkhold":   test_linkhold();
      "eyelead":    test_eyelead();
      "lastband":   test_lastband();
      "resets":     test_resets();
      "registers":  test_registers();
      "lock": begin
        test_lock();
        restart_bench();
        test_lockresets();
      end
      "lockresets": test_lockresets();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    name_list tests;
    name_list variants;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("variant=%s", variant));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    data_seed    = seed;

    tests    = split_names(test_name);
    variants = split_names(variant);
    foreach (tests[t])
      foreach (variants[v]) begin
        if (t > 0 || v > 0)
          restart_bench();
        variant = variants[v];
        run_test(tests[t]);
      end
    end_run();
  end

endmodule
