// ===========================================================================
// wdu_slice_tb.sv
// Self-checking testbench of the warp-demosaic slice
// ===========================================================================

module wdu_slice_tb;
  timeunit      1ns;
  timeprecision 1ps;

  import wdu_model_pkg::*;
  import wdu_pkg::WINDOW_COLUMNS;
  import wdu_pkg::RAW_WORDS;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string test;
  int    strip;
  int    seed;
  int    frame_rows;
  int    flip_write;
  real   period_ns;

  // ===========================================================================
  // Slice ports
  // ===========================================================================
  logic        clk;
  logic        rst_n;
  logic        raw_valid;
  logic        raw_ready;
  logic [47:0] raw_data;
  logic        raw_sof;
  logic        raw_eol;
  logic [1:0]  raw_frame;
  logic        mesh_valid;
  logic        mesh_ready;
  logic [59:0] mesh_data;
  logic        pix_valid;
  logic        pix_ready;
  logic [29:0] pix_rgb;
  logic        pix_sof;
  logic        pix_eol;
  logic [1:0]  ctl_strip;
  logic [11:0] ctl_frame_rows;
  logic        ctl_abort;
  logic        sts_parity_error;
  logic        sts_range_error;
  logic        sts_row_done;
  logic        sts_frame_done;
  logic        sts_busy;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  wdu_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .raw_valid        (raw_valid),
    .raw_ready        (raw_ready),
    .raw_data         (raw_data),
    .raw_sof          (raw_sof),
    .raw_eol          (raw_eol),
    .raw_frame        (raw_frame),
    .mesh_valid       (mesh_valid),
    .mesh_ready       (mesh_ready),
    .mesh_data        (mesh_data),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_rgb          (pix_rgb),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .ctl_strip        (ctl_strip),
    .ctl_frame_rows   (ctl_frame_rows),
    .ctl_abort        (ctl_abort),
    .sts_parity_error (sts_parity_error),
    .sts_range_error  (sts_range_error),
    .sts_row_done     (sts_row_done),
    .sts_frame_done   (sts_frame_done),
    .sts_busy         (sts_busy),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ===========================================================================
  // Frame plan
  // ===========================================================================
  // Each planned frame has a mesh, a camera frame number and a content index
  // for the raw image. A cut ends a frame early by reset or abort.
  wdu_mesh plan_mesh[$];
  int      plan_number[$];
  int      plan_content[$];

  // Cuts: the frame, the output row, and the reset offset after a rising
  // edge in periods (negative for an abort)
  int      cut_frame[$];
  int      cut_row[$];
  real     cut_offset[$];
  int      stop_row;

  // Late mesh rows: the last mesh row of a frame is held until the slice has
  // sent pixel (late_column, H-33) of that frame, and then for late_cycles
  int      late_column[$];
  int      late_cycles[$];

  // Pixel ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_FRAMES = 2;

  int      ready_mode;
  int      ready_percent;
  int      raw_gap_percent;
  int      mesh_gap_percent;
  bit      mesh_shuffle;
  int      blank_cycles;

  // ===========================================================================
  // Shared state
  // ===========================================================================
  longint  cycle;
  bit      failed;
  int      cut_serial;
  int      mesh_restart;

  // Pixel checker position
  int      check_frame;
  int      check_u;
  int      check_v;
  longint  pixels_checked;

  // Camera and mesh progress of the first frame, for the latency check
  int      camera_frame_now;
  int      camera_row_now;
  longint  need_row_cycle;
  longint  need_mesh_cycle;
  longint  first_pixel_cycle;
  longint  next_sof_cycle;

  // Events and markers
  int      parity_events;
  int      range_events;
  int      row_done_events;
  int      frame_done_events;
  int      expected_range_events;
  int      rows_sent;
  int      frames_sent;
  longint  last_eol_cycle;
  longint  last_frame_end_cycle;
  longint  last_parity_cycle;
  int      need_row;
  int      mesh_frame_now;
  int      row1_points;
  longint  frame0_end_cycle;

  // Parity test: flipped words and the window cache of 4.4
  int      flip_row[2];
  int      flip_word[2];
  int      quiet_row;
  longint  quiet_cycle;
  int      expected_parity_events;
  bit      cache_valid;
  int      cache_y0;
  int      cache_begin;
  int      cache_end;

  // Rate measurement
  longint  rate_first_cycle;
  longint  rate_last_cycle;

  // Late mesh test: end of output row H-33, last point of the last mesh row
  // and first pixel of row H-32, for each frame
  longint  late_row_end[];
  longint  late_arrival[];
  longint  late_band_start[];

  // Progress and failures
  bit      reset_done;
  longint  hold_start;
  longint  raw_beats;
  longint  mesh_points;
  longint  last_progress;
  longint  last_pixels;
  int      failures;

  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    failed = 1;
    failures++;
    if (failures == 20) begin
      $display("BENCH FAIL %s: stopped after 20 failures", test);
      $finish;
    end
  endfunction

  function automatic int random_percent(int stream, longint count);
    return hash4(seed, stream, int'(count), int'(count >> 32)) % 100;
  endfunction

  // ===========================================================================
  // Clock
  // ===========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Camera
  // ===========================================================================
  // Drivers change inputs at the falling edge and monitors sample at the
  // rising edge, so that no simulator orders a driver against the slice.
  // A transfer at the next rising edge is known at the falling edge before
  // it, because the slice's outputs change only at rising edges and resets.
  //
  // The camera runs at one beat per cycle over all 960 beats of a row, and
  // the slice sees only the beats of its raw strip. A beat that the slice
  // does not take stalls the camera.
  task automatic camera_beat(int frame, int row, int beat, bit first);
    bit accepted;
    while (raw_gap_percent > 0 && random_percent(1, cycle) < raw_gap_percent) begin
      raw_valid = 1'b0;
      @(negedge clk);
    end
    raw_valid = 1'b1;
    raw_data  = raw_beat(seed, 0, plan_content[frame], row, beat);
    raw_sof   = first;
    raw_eol   = (beat == strip_last_beat(strip));
    raw_frame = 2'(plan_number[frame]);
    do begin
      accepted = (raw_ready === 1'b1 && rst_n === 1'b1);
      @(negedge clk);
    end while (!accepted);
    raw_valid = 1'b0;
    raw_sof   = 1'b0;
    raw_eol   = 1'b0;
  endtask

  task automatic camera_frame(int frame);
    camera_frame_now = frame;
    for (int row = 0; row < frame_rows; row++) begin
      camera_row_now = row;
      for (int beat = 0; beat < CAMERA_BEATS; beat++) begin
        if (beat >= strip_first_beat(strip) && beat <= strip_last_beat(strip))
          camera_beat(frame, row, beat, row == 0 && beat == strip_first_beat(strip));
        else
          @(negedge clk);
      end
    end
  endtask

  task automatic camera_run();
    for (int frame = 0; frame < plan_mesh.size(); frame++) begin
      camera_frame(frame);
      repeat (blank_cycles)
        @(negedge clk);
    end
    camera_frame_now = plan_mesh.size();
  endtask

  // ===========================================================================
  // Mesh
  // ===========================================================================
  task automatic hold_last_row(int frame);
    int row;
    row = frame_rows - 33;
    wait (check_frame > frame ||
          (check_frame == frame && (check_v > row || (check_v == row && check_u > late_column[frame]))));
    @(negedge clk);
    repeat (late_cycles[frame])
      @(negedge clk);
  endtask

  // A cut abandons the points in flight and restarts at the next planned
  // frame, as the mesh distributor does after a reset or an abort.
  task automatic mesh_frame(int frame, output bit abandoned);
    int order[31];
    int serial;
    int swap_with;
    int temp;
    bit accepted;
    serial    = cut_serial;
    abandoned = 0;
    mesh_frame_now = frame;
    for (int row = 0; row < plan_mesh[frame].mesh_rows(); row++) begin
      if (frame < late_cycles.size() && row == plan_mesh[frame].mesh_rows() - 1)
        hold_last_row(frame);
      for (int c = 0; c < 31; c++)
        order[c] = c;
      if (mesh_shuffle)
        for (int c = 30; c > 0; c--) begin
          swap_with        = hash4(seed, frame, row, c) % (c + 1);
          temp             = order[c];
          order[c]         = order[swap_with];
          order[swap_with] = temp;
        end
      for (int c = 0; c < 31; c++) begin
        while (mesh_gap_percent > 0 && random_percent(2, cycle) < mesh_gap_percent) begin
          mesh_valid = 1'b0;
          @(negedge clk);
        end
        mesh_valid = 1'b1;
        mesh_data  = plan_mesh[frame].slice_point(strip, plan_number[frame], row, order[c]);
        do begin
          accepted = (mesh_ready === 1'b1 && rst_n === 1'b1);
          @(negedge clk);
          if (cut_serial != serial) begin
            mesh_valid = 1'b0;
            abandoned  = 1;
            return;
          end
        end while (!accepted);
        mesh_valid = 1'b0;
      end
    end
  endtask

  task automatic mesh_run();
    int frame;
    bit abandoned;
    frame = 0;
    while (frame < plan_mesh.size()) begin
      mesh_frame(frame, abandoned);
      if (abandoned) begin
        frame = mesh_restart;
        wait (ctl_abort === 1'b0 && rst_n === 1'b1);
        repeat (2)
          @(negedge clk);
      end
      else
        frame++;
    end
  endtask

  // ===========================================================================
  // Pixel ready
  // ===========================================================================
  // In the frames test, ready is held low from the first pixel of row H-20
  // of frame 0 for 3000 cycles and is then high one cycle in four until that
  // frame ends, so the camera runs into the next frame meanwhile.
  always @(negedge clk) begin
    case (ready_mode)
      READY_RANDOM:
        pix_ready = random_percent(3, cycle) < ready_percent;
      READY_FRAMES: begin
        if (check_frame == 0 && check_v >= frame_rows - 20) begin
          if (hold_start == 0)
            hold_start = cycle;
          pix_ready = (cycle - hold_start > 3000) && (random_percent(3, cycle) < 25);
        end
        else
          pix_ready = 1'b1;
      end
      default:
        pix_ready = 1'b1;
    endcase
  end

  // ===========================================================================
  // Pixel checker
  // ===========================================================================
  // ---- Parity test ----------------------------------------------------------
  // +ram_flip_write=N flips the N-th write of each ring macro. The writes of
  // a bank's even-word macro are its rows in order, each as its even words
  // in order, so the flipped word of each even macro is one even word of
  // rows 4k to 4k+3, and alike for the odd macros.
  function automatic int first_valid_column();
    return (strip == 0) ? 64 : 0;
  endfunction

  function automatic int last_valid_column();
    return (strip == 3) ? 1023 : 1087;
  endfunction

  function automatic void place_flips();
    int first_word;
    int last_word;
    int words;
    int first;
    first_word = first_valid_column() / 10;
    last_word  = last_valid_column() / 10;
    for (int parity = 0; parity < 2; parity++) begin
      first = first_word + ((first_word & 1) != parity);
      words = (last_word - first) / 2 + 1;
      flip_row[parity]  = 4 * (flip_write / words);
      flip_word[parity] = first + 2 * (flip_write % words);
    end
    quiet_row = maximum(flip_row[0], flip_row[1]) + 8;
  endfunction

  function automatic bit flipped(int frame, int row, int word);
    return flip_write >= 0 && frame == 0 && row >= flip_row[word & 1] && row < flip_row[word & 1] + 4 &&
           word == flip_word[word & 1];
  endfunction

  // Data bit 5 is bit 5 of the word's first sample
  function automatic int ring_sample(int frame, int row, int column);
    int sample;
    int raw_column;
    sample     = raw_sample(seed, 0, plan_content[frame], row, column);
    raw_column = column - (STRIP_COLUMNS * strip - 64);
    if (raw_column % 10 == 0 && flipped(frame, row, raw_column / 10))
      sample = sample ^ 32;
    return sample;
  endfunction

  // Gathers of the window cache, and the flipped words that they read
  function automatic int gather_events(int frame, int u, int v);
    int x;
    int y;
    int x0;
    int y0;
    int rows[6];
    bit range_error;
    int low;
    int high;
    int column;
    int word;
    int events;
    pixel_place(plan_mesh[frame], strip, u, v, x, y, rows, range_error);
    x0   = x >>> 10;
    y0   = y >>> 10;
    low  = 1 << 20;
    high = -1;
    for (int wc = 0; wc < 6; wc++) begin
      column = reflect(x0 - 2 + wc, IMAGE_COLUMNS) - (STRIP_COLUMNS * strip - 64);
      low    = minimum(low, column);
      high   = maximum(high, column);
    end
    if (u != 0 && cache_valid && cache_y0 == y0 && cache_begin <= low && high < cache_end)
      return 0;
    word        = minimum(low / 10, RAW_WORDS - 2);
    cache_valid = 1;
    cache_y0    = y0;
    cache_begin = low;
    cache_end   = minimum(minimum(low + WINDOW_COLUMNS, 10 * word + 20), last_valid_column() + 1);
    // A row repeated by reflection within one macro cycle is one read
    events      = 0;
    for (int wr = 0; wr < 6; wr++) begin
      bit repeated;
      repeated = 0;
      for (int earlier = (wr < 4) ? 0 : 4; earlier < wr; earlier++)
        repeated |= (rows[earlier] == rows[wr]);
      if (!repeated)
        events += flipped(frame, rows[wr], word) + flipped(frame, rows[wr], word + 1);
    end
    return events;
  endfunction

  function automatic void reference_pixel(int frame, int u, int v, output int rgb, output bit range_error);
    int x;
    int y;
    int x0;
    int rows[6];
    int window[6][6];
    if (flip_write < 0) begin
      expected_pixel(plan_mesh[frame], seed, 0, plan_content[frame], strip, u, v, rgb, range_error);
      return;
    end
    pixel_place(plan_mesh[frame], strip, u, v, x, y, rows, range_error);
    x0 = x >>> 10;
    for (int wr = 0; wr < 6; wr++)
      for (int wc = 0; wc < 6; wc++)
        window[wr][wc] = ring_sample(frame, rows[wr], reflect(x0 - 2 + wc, IMAGE_COLUMNS));
    rgb = window_pixel(window, x0, y >>> 10, (x >> 5) & 31, (y >> 5) & 31);
  endfunction

  always @(posedge clk) begin
    int rgb;
    bit range_error;
    if (rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1) begin
      if (check_frame >= plan_mesh.size()) begin
        fail("pixel after the last planned frame");
      end
      else begin
        reference_pixel(check_frame, check_u, check_v, rgb, range_error);
        expected_range_events += range_error;
        if (flip_write >= 0)
          expected_parity_events += gather_events(check_frame, check_u, check_v);
        if (pix_rgb !== 30'(rgb) || pix_sof !== (check_u == 0 && check_v == 0) || pix_eol !== (check_u == 959))
          fail($sformatf("pixel frame %0d strip %0d u %0d v %0d: expected rgb %08h sof %0d eol %0d, got rgb %08h sof %b eol %b",
                         check_frame, strip, check_u, check_v, rgb, check_u == 0 && check_v == 0, check_u == 959,
                         pix_rgb, pix_sof, pix_eol));
        if (sts_busy !== 1'b1)
          fail("sts_busy low while a pixel is sent");
        pixels_checked++;
        if (check_frame == 0 && check_u == 0 && check_v == 0)
          first_pixel_cycle = cycle;
        if (check_frame == 0 && check_v == 32 && check_u == 0)
          rate_first_cycle = cycle;
        if (check_frame == 0 && check_v == 63 && check_u == 959)
          rate_last_cycle = cycle;
        if (check_frame == 0 && check_v == quiet_row && check_u == 0)
          quiet_cycle = cycle;
        if (check_frame < late_cycles.size() && check_v == frame_rows - 33 && check_u == 959)
          late_row_end[check_frame] = cycle;
        if (check_frame < late_cycles.size() && check_v == frame_rows - 32 && check_u == 0)
          late_band_start[check_frame] = cycle;
        if (check_u == 959) begin
          rows_sent++;
          last_eol_cycle = cycle;
          check_u = 0;
          if (check_v == frame_rows - 1) begin
            frames_sent++;
            last_frame_end_cycle = cycle;
            if (check_frame == 0)
              frame0_end_cycle = cycle;
            check_v = 0;
            check_frame++;
          end
          else
            check_v++;
        end
        else
          check_u++;
      end
    end
  end

  // ===========================================================================
  // Handshakes during reset, status events and unknowns
  // ===========================================================================
  int reset_edges;

  // The slice samples its synchronous reset at the first edge with rst_n low
  // and is in reset from the second edge on, so the ports must be closed
  // from that edge until the edge that samples rst_n high again.
  always @(posedge clk) begin
    reset_edges = (rst_n === 1'b1) ? 0 : reset_edges + 1;
    if (reset_edges >= 2 && reset_done) begin
      if (raw_valid === 1'b1 && raw_ready !== 1'b0)
        fail($sformatf("raw beat accepted at edge %0d of a reset", reset_edges));
      if (mesh_valid === 1'b1 && mesh_ready !== 1'b0)
        fail($sformatf("mesh point accepted at edge %0d of a reset", reset_edges));
      if (pix_ready === 1'b1 && pix_valid !== 1'b0)
        fail($sformatf("pixel sent at edge %0d of a reset", reset_edges));
    end
    if (rst_n === 1'b1 && reset_done) begin
      if ($isunknown({raw_ready, mesh_ready, pix_valid, sts_parity_error, sts_range_error,
                      sts_row_done, sts_frame_done, sts_busy}))
        fail("unknown value on a control output");
      if (sts_parity_error) begin
        parity_events++;
        last_parity_cycle = cycle;
      end
      if (sts_range_error)
        range_events++;
      if (sts_row_done) begin
        row_done_events++;
        if (cycle - last_eol_cycle > 4 || row_done_events > rows_sent)
          fail("sts_row_done without a recent last pixel of a row");
      end
      if (sts_frame_done) begin
        frame_done_events++;
        if (cycle - last_frame_end_cycle > 4 || frame_done_events > frames_sent)
          fail("sts_frame_done without a recent last pixel of a frame");
      end
    end
  end

  // ===========================================================================
  // Cuts by reset and abort
  // ===========================================================================
  task automatic cut(int frame, int row, real offset);
    wait (check_frame == frame && check_v == row && check_u >= 480);
    @(posedge clk);
    wait (raw_valid === 1'b1);
    @(posedge clk);
    if (camera_frame_now != frame)
      fail("the camera left the frame before its cut");
    mesh_restart = frame + 1;
    if (offset >= 0.0) begin
      // Assert reset between edges, as the top's synchronizer does
      #(offset * period_ns);
      rst_n = 1'b0;
      repeat (4)
        @(posedge clk);
      #(0.3 * period_ns);
      rst_n      = 1'b1;
      mesh_valid = 1'b0;
      cut_serial++;
    end
    else begin
      @(negedge clk);
      ctl_abort = 1'b1;
      cut_serial++;
      repeat (4)
        @(negedge clk);
      ctl_abort = 1'b0;
      repeat (2)
        @(negedge clk);
    end
    check_frame = frame + 1;
    check_u     = 0;
    check_v     = 0;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================
  function automatic wdu_mesh new_mesh();
    wdu_mesh mesh;
    mesh = new(frame_rows);
    return mesh;
  endfunction

  function automatic void plan(wdu_mesh mesh, int number);
    plan_mesh.push_back(mesh);
    plan_number.push_back(number);
    plan_content.push_back(plan_content.size());
  endfunction

  function automatic void build_plan();
    wdu_mesh mesh;
    case (test)
      "workload": begin
        frame_rows = 128;
        stop_row   = 66;
        mesh = new_mesh();
        mesh.worst_case(seed);
        plan(mesh, 0);
      end
      "identity": begin
        frame_rows = 32;
        mesh = new_mesh();
        mesh.identity(0, 0);
        plan(mesh, 0);
        mesh = new_mesh();
        mesh.stretch(strip, strip_xmin(strip) * ONE, strip_xmax(strip) * ONE + 1000, 300);
        plan(mesh, 1);
      end
      "bounds": begin
        frame_rows = 32;
        mesh = new_mesh();
        mesh.stretch(strip, strip_xmin(strip) * ONE, strip_xmax(strip) * ONE + 1023, 256);
        plan(mesh, 0);
        mesh = new_mesh();
        mesh.identity(-60 * ONE - 500, 768);
        plan(mesh, 1);
        mesh = new_mesh();
        mesh.identity(59 * ONE + 900, 100);
        plan(mesh, 2);
      end
      "frames": begin
        frame_rows   = 64;
        blank_cycles = 40;
        ready_mode   = READY_FRAMES;
        mesh = new_mesh();
        mesh.identity(0, 512);
        plan(mesh, 0);
        mesh = new_mesh();
        mesh.zoom(1920 * ONE, 32 * ONE, 1005);
        plan(mesh, 1);
      end
      "span12": begin
        frame_rows = 64;
        mesh = new_mesh();
        mesh.ramp(strip, 11776);
        plan(mesh, 0);
      end
      "parity": begin
        frame_rows = 32;
        if (flip_write < 0)
          fail("the parity test needs +ram_flip_write=N");
        place_flips();
        if (quiet_row >= frame_rows)
          fail("the flipped words lie below the first frame's top rows");
        mesh = new_mesh();
        mesh.identity(0, 0);
        plan(mesh, 0);
        mesh = new_mesh();
        mesh.identity(0, 0);
        plan(mesh, 1);
      end
      "reset": begin
        frame_rows    = 32;
        ready_mode    = READY_RANDOM;
        ready_percent = 80;
        cut_frame  = '{0, 1, 2, 3};
        cut_row    = '{10, 6, 14, 12};
        cut_offset = '{0.1, 0.5, 0.9, -1.0};
        for (int frame = 0; frame < 5; frame++) begin
          mesh = new_mesh();
          if (frame == 4)
            mesh.zoom(1920 * ONE, 16 * ONE, 1010);
          else
            mesh.identity(0, 0);
          plan(mesh, (frame == 4) ? 1 : 0);
        end
      end
      // At strip 3 the last points of frames 2 and 3 arrive one cycle apart,
      // on either side of the cycle in which mesh row 0 is retired.
      "late_mesh": begin
        frame_rows  = 64;
        late_column = '{959, 959, 912, 913, 959};
        late_cycles = '{0, 3000, 0, 0, 20000};
        for (int frame = 0; frame < 5; frame++) begin
          mesh = new_mesh();
          case (frame)
            0:       mesh.identity(0, 0);
            1:       mesh.stretch(strip, strip_xmin(strip) * ONE, strip_xmax(strip) * ONE + 1000, 300);
            2, 3:    mesh.identity(0, 512);
            default: mesh.zoom(1920 * ONE, 32 * ONE, 1005);
          endcase
          plan(mesh, frame % 4);
        end
      end
      "stalls": begin
        frame_rows       = 64;
        ready_mode       = READY_RANDOM;
        ready_percent    = 60;
        raw_gap_percent  = 30;
        mesh_gap_percent = 50;
        mesh_shuffle     = 1;
        mesh = new_mesh();
        mesh.worst_case(seed);
        plan(mesh, 0);
        mesh = new_mesh();
        mesh.identity((strip == 0) ? 31 * ONE : -31 * ONE, 200);
        plan(mesh, 1);
      end
      default:
        fail($sformatf("unknown test '%s'", test));
    endcase
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "identity";
    if (!$value$plusargs("strip=%d", strip))
      strip = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ram_flip_write=%d", flip_write))
      flip_write = -1;

    // ---- Bench state ------------------------------------------------------
    cycle                 = 0;
    failed                = 0;
    failures              = 0;
    cut_serial            = 0;
    mesh_restart          = 0;
    stop_row              = -1;
    ready_mode            = READY_ALWAYS;
    ready_percent         = 100;
    raw_gap_percent       = 0;
    mesh_gap_percent      = 0;
    mesh_shuffle          = 0;
    blank_cycles          = 100;
    hold_start            = 0;
    check_frame           = 0;
    check_u               = 0;
    check_v               = 0;
    pixels_checked        = 0;
    camera_frame_now      = 0;
    camera_row_now        = 0;
    mesh_frame_now        = 0;
    row1_points           = 0;
    need_row_cycle        = -1;
    need_mesh_cycle       = -1;
    first_pixel_cycle     = -1;
    next_sof_cycle        = -1;
    parity_events         = 0;
    range_events          = 0;
    row_done_events       = 0;
    frame_done_events     = 0;
    expected_range_events = 0;
    rows_sent             = 0;
    frames_sent           = 0;
    last_eol_cycle        = -100;
    last_frame_end_cycle  = -100;
    last_parity_cycle     = -1;
    quiet_cycle           = -1;
    quiet_row             = -1;
    expected_parity_events = 0;
    cache_valid           = 0;
    frame0_end_cycle      = -1;
    rate_first_cycle      = -1;
    rate_last_cycle       = -1;
    raw_beats             = 0;
    mesh_points           = 0;
    last_progress         = 0;
    last_pixels           = 0;
    reset_done            = 0;
    reset_edges           = 0;

    build_plan();
    if (plan_mesh.size() == 0) begin
      $display("BENCH FAIL no frames planned for test '%s'", test);
      $finish;
    end
    foreach (plan_mesh[frame]) begin
      string rule;
      rule = broken_rule(plan_mesh[frame], (test == "workload") ? -1 : strip);
      if (test != "span12" && rule != "")
        fail($sformatf("the mesh of frame %0d is not legal: %s", frame, rule));
    end
    need_row = wait_row(plan_mesh[0], strip, 0);
    late_row_end    = new[late_cycles.size()];
    late_arrival    = new[late_cycles.size()];
    late_band_start = new[late_cycles.size()];
    foreach (late_cycles[frame]) begin
      late_row_end[frame]    = -1;
      late_arrival[frame]    = -1;
      late_band_start[frame] = -1;
    end

    // ---- Reset ------------------------------------------------------------
    rst_n          = 1'b0;
    raw_valid      = 1'b0;
    raw_data       = '0;
    raw_sof        = 1'b0;
    raw_eol        = 1'b0;
    raw_frame      = '0;
    mesh_valid     = 1'b0;
    mesh_data      = '0;
    pix_ready      = 1'b0;
    ctl_strip      = 2'(strip);
    ctl_frame_rows = 12'(frame_rows);
    ctl_abort      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    $display("test %s strip %0d seed %0d rows %0d frames %0d", test, strip, seed, frame_rows, plan_mesh.size());

    // ---- Traffic ----------------------------------------------------------
    // The reset test presents its first beat and point during reset, so
    // they must wait for the release. The other tests start a few cycles
    // after it.
    repeat (2)
      @(posedge clk);
    reset_done = 1;
    if (test == "reset") begin
      @(negedge clk);
      fork
        camera_run();
        mesh_run();
      join_none
    end
    repeat (6)
      @(posedge clk);
    #(0.3 * period_ns);
    rst_n = 1'b1;
    if (test != "reset") begin
      repeat (4)
        @(negedge clk);
      fork
        camera_run();
        mesh_run();
      join_none
    end
    foreach (cut_frame[i])
      cut(cut_frame[i], cut_row[i], cut_offset[i]);

    if (stop_row >= 0)
      wait (check_v > stop_row || check_frame > 0);
    else
      wait (check_frame == plan_mesh.size());
    repeat (64)
      @(negedge clk);
    finish_run();
  end

  // ===========================================================================
  // End of run
  // ===========================================================================
  task automatic finish_run();
    int     rate;
    longint latency;

    // ---- Latency of the first pixel -----------------------------------------
    if (first_pixel_cycle >= 0 && ready_mode == READY_ALWAYS) begin
      latency = first_pixel_cycle - ((need_row_cycle > need_mesh_cycle) ? need_row_cycle : need_mesh_cycle);
      $display("first pixel %0d cycles after its last input (raw row %0d, mesh row 1)",
               latency, wait_row(plan_mesh[0], strip, 0));
      if (need_row_cycle < 0 || need_mesh_cycle < 0)
        fail("first pixel before its inputs were accepted");
      else begin
        $display("FIGURE first_pixel_latency_cycles %0d", latency);
        if (latency > 16)
          fail($sformatf("first pixel latency %0d cycles, over 16", latency));
      end
    end

    // ---- Rate ---------------------------------------------------------------
    if (test == "workload") begin
      if (rate_first_cycle < 0 || rate_last_cycle <= rate_first_cycle)
        fail("rate rows not seen");
      else begin
        rate = int'((longint'(32 * 960) * 1000) / (rate_last_cycle - rate_first_cycle + 1));
        $display("slice strip %0d rate %0d pixels per kcycle over output rows 32 to 63", strip, rate);
        $display("FIGURE sustained_pixels_per_kcycle %0d", rate);
      end
    end

    // ---- Status events ------------------------------------------------------
    $display("pixels %0d rows %0d frames %0d, events: parity %0d range %0d (model %0d) row %0d frame %0d",
             pixels_checked, rows_sent, frames_sent, parity_events, range_events, expected_range_events,
             row_done_events, frame_done_events);
    if (stop_row < 0) begin
      if (range_events != expected_range_events)
        fail($sformatf("%0d range events, the model gives %0d", range_events, expected_range_events));
      if (row_done_events != rows_sent)
        fail($sformatf("%0d row-done events for %0d rows", row_done_events, rows_sent));
      if (frame_done_events != frames_sent)
        fail($sformatf("%0d frame-done events for %0d frames", frame_done_events, frames_sent));
      if (sts_busy !== 1'b0)
        fail("sts_busy high after the last frame");
    end
    else if (range_events != 0 || expected_range_events != 0)
      fail("range events in a run without clamps");
    if (test == "span12" && range_events == 0)
      fail("no range event for a 12-row span");
    foreach (late_cycles[frame]) begin
      $display("frame %0d: row %0d ended at cycle %0d, last mesh row complete at %0d, row %0d began at %0d",
               frame, frame_rows - 33, late_row_end[frame], late_arrival[frame], frame_rows - 32,
               late_band_start[frame]);
      if (late_arrival[frame] < 0 || late_band_start[frame] < 0)
        fail($sformatf("frame %0d: the last mesh row or the band after it was not seen", frame));
    end
    if (test == "frames") begin
      $display("next frame's first beat accepted at cycle %0d, last pixel of frame 0 at cycle %0d",
               next_sof_cycle, frame0_end_cycle);
      if (next_sof_cycle < 0 || next_sof_cycle > frame0_end_cycle)
        fail("the next frame's rows were not taken before the last pixel of the frame");
    end
    if (test != "span12" && expected_range_events != 0)
      fail("the mesh of this test clamps, so the test is not run as planned");
    if (flip_write >= 0) begin
      $display("flipped words %0d and %0d of rows %0d to %0d and %0d to %0d, %0d parity events expected",
               flip_word[0], flip_word[1], flip_row[0], flip_row[0] + 3, flip_row[1], flip_row[1] + 3,
               expected_parity_events);
      if (parity_events != expected_parity_events)
        fail($sformatf("%0d parity events, the gathers read a flipped word %0d times",
                       parity_events, expected_parity_events));
      if (quiet_cycle < 0 || last_parity_cycle > quiet_cycle)
        fail("parity event after the flipped rows left the windows");
    end
    else if (parity_events != 0)
      fail("parity event without a flipped word");

    if (failed)
      $display("BENCH FAIL %s", test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  always @(posedge clk) begin
    if (rst_n === 1'b1 && raw_valid === 1'b1 && raw_ready === 1'b1) begin
      raw_beats++;
      if (raw_sof === 1'b1 && camera_frame_now == 1)
        next_sof_cycle = cycle;
      if (raw_eol === 1'b1 && camera_frame_now == 0 && camera_row_now == need_row)
        need_row_cycle = cycle;
    end
    if (rst_n === 1'b1 && mesh_valid === 1'b1 && mesh_ready === 1'b1) begin
      mesh_points++;
      if (mesh_frame_now == 0 && mesh_data[57:51] == 7'd1) begin
        row1_points++;
        if (row1_points == 31)
          need_mesh_cycle = cycle;
      end
      if (mesh_frame_now < late_cycles.size() && mesh_data[57:51] == 7'(frame_rows / 32))
        late_arrival[mesh_frame_now] = cycle;
    end
    if (pixels_checked != last_pixels) begin
      last_pixels   = pixels_checked;
      last_progress = cycle;
    end
    if (cycle - last_progress > 60000 || cycle > 2000000) begin
      $display("BENCH FAIL watchdog at cycle %0d: frame %0d u %0d v %0d, camera frame %0d row %0d, beats %0d, points %0d",
               cycle, check_frame, check_u, check_v, camera_frame_now, camera_row_now, raw_beats, mesh_points);
      $finish;
    end
  end

endmodule
