// ===========================================================================
// wdu_model_pkg.sv
// Bit-exact reference model of the warp-demosaic unit
// ===========================================================================

package wdu_model_pkg;

  // ---- Sizes --------------------------------------------------------------
  localparam int EYE_MESH_COLUMNS = 121;
  localparam int STRIP_MESH_SPAN  = 30;
  localparam int IMAGE_COLUMNS    = 3840;
  localparam int STRIP_COLUMNS    = 960;
  localparam int CAMERA_BEATS     = 960;
  localparam int ONE              = 1024;

  // Legal step bounds in 1/1024 pixel per 32 output pixels
  localparam int STEP_MIN_32      = 26215;
  localparam int STEP_MAX_32      = 40960;

  // ---- Integer functions --------------------------------------------------
  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Positions travel as signed 23-bit fields, so the model reads them that way.
  function automatic int coordinate(int value);
    int field;
    field = value & 32'h007f_ffff;
    if (field[22])
      field = field | 32'hff80_0000;
    return field;
  endfunction

  function automatic int reflect(int t, int n);
    if (t < 0)
      return -t;
    if (t > n - 1)
      return 2 * (n - 1) - t;
    return t;
  endfunction

  // ---- Hashing ------------------------------------------------------------
  function automatic int unsigned hash32(int unsigned a);
    a = a ^ (a >> 16);
    a = a * 32'h045d_9f3b;
    a = a ^ (a >> 16);
    a = a * 32'h045d_9f3b;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic int unsigned hash4(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    return hash32(hash32(hash32(hash32(a) ^ b) ^ c) ^ d);
  endfunction

  // ---- Strip geometry -----------------------------------------------------
  function automatic int strip_xmin(int strip);
    return maximum(STRIP_COLUMNS * strip - 62, 0);
  endfunction

  function automatic int strip_xmax(int strip);
    return minimum(STRIP_COLUMNS * strip + 1020, IMAGE_COLUMNS - 1);
  endfunction

  // Camera beats of a raw strip, four image columns each
  function automatic int strip_first_beat(int strip);
    return maximum(STRIP_COLUMNS * strip - 64, 0) / 4;
  endfunction

  function automatic int strip_last_beat(int strip);
    return minimum(STRIP_COLUMNS * strip + 1023, IMAGE_COLUMNS - 1) / 4;
  endfunction

  // ===========================================================================
  // Mesh of one eye
  // ===========================================================================
  class wdu_mesh;
    int frame_rows;
    int px[121][121];
    int py[121][121];

    // The point arrays are sized for the tallest frame (3840 rows, 121 mesh
    // rows), because Verilator loses writes into a fixed array of dynamic
    // arrays and copies dynamic rows on every read.
    function new(int frame_rows);
      this.frame_rows = frame_rows;
    endfunction

    function int mesh_rows();
      return frame_rows / 32 + 1;
    endfunction

    // ---- Identity, shifted ----------------------------------------------
    function void identity(int shift_x, int shift_y);
      for (int c = 0; c < EYE_MESH_COLUMNS; c++)
        for (int r = 0; r < mesh_rows(); r++) begin
          px[c][r] = 32 * c * ONE + shift_x;
          py[c][r] = 32 * r * ONE + shift_y;
        end
    endfunction

    // ---- Zoom about a centre --------------------------------------------
    function void zoom(int centre_x, int centre_y, int scale_1024);
      longint offset;
      for (int c = 0; c < EYE_MESH_COLUMNS; c++)
        for (int r = 0; r < mesh_rows(); r++) begin
          offset   = longint'(32 * c * ONE - centre_x) * scale_1024;
          px[c][r] = centre_x + int'(offset / ONE);
          offset   = longint'(32 * r * ONE - centre_y) * scale_1024;
          py[c][r] = centre_y + int'(offset / ONE);
        end
    endfunction

    // ---- Strip stretched between two source columns ---------------------
    // Pixel u = 0 of the strip lands on x_first and pixel u = 959 on x_last.
    // Rows follow the identity, shifted by shift_y.
    function void stretch(int strip, int x_first, int x_last, int shift_y);
      longint span;
      span = longint'(x_last - x_first);
      for (int c = 0; c < EYE_MESH_COLUMNS; c++)
        for (int r = 0; r < mesh_rows(); r++) begin
          px[c][r] = x_first + int'(span * 32 * (c - STRIP_MESH_SPAN * strip) / 959);
          py[c][r] = 32 * r * ONE + shift_y;
        end
    endfunction

    // ---- Tilt across the eye --------------------------------------------
    // Source rows fall by rows_per_strip from the west edge to the east edge
    // of every strip, at a vertical step just above 0.8. The mesh is legal
    // and unclamped when 0.8 (H - 1) + 4 rows_per_strip < H.
    function void tilted(int rows_per_strip);
      for (int c = 0; c < EYE_MESH_COLUMNS; c++)
        for (int r = 0; r < mesh_rows(); r++) begin
          px[c][r] = 32 * c * ONE;
          py[c][r] = r * STEP_MIN_32 + (rows_per_strip * ONE * c) / STRIP_MESH_SPAN;
        end
    endfunction

    // ---- Tilt inside one strip ------------------------------------------
    // Only the given strip's source rows fall, by rise (1/1024 row); the
    // columns west of it stay level and those east of it stay rise lower.
    function void ramp(int strip, int rise);
      int local_column;
      for (int c = 0; c < EYE_MESH_COLUMNS; c++)
        for (int r = 0; r < mesh_rows(); r++) begin
          local_column = minimum(maximum(c - STRIP_MESH_SPAN * strip, 0), STRIP_MESH_SPAN);
          px[c][r] = 32 * c * ONE;
          py[c][r] = r * STEP_MIN_32 + (rise * local_column) / STRIP_MESH_SPAN;
        end
    endfunction

    // ---- Worst-case legal mesh ------------------------------------------
    // Every strip spans its raw strip as far as the bounds allow, with as
    // many mesh cells at the 1.25 step as fit and the rest near 0.8. Source
    // rows of one output row span just under eight rows in every strip (at
    // most nine rows touched), falling and rising in turn across the eye.
    // The steepest vertical step goes to mesh row interval 1 (output rows
    // 32 to 63) when the frame is tall enough. eye_seed mirrors the tilt
    // (bit 0) and places the steep cells.
    function void worst_case(int eye_seed);
      int boundary[5];
      int width[30];
      int interval[];
      int tilt;
      int slack;
      int extra;
      int total;
      int steep;
      int rest;
      int order[30];
      int swap_with;
      int temp;
      int column;
      int phase;

      // Strip boundaries in whole columns
      boundary = '{0, 898, 1980, 2818, 3839};

      // Columns of each strip
      for (int k = 0; k < 4; k++) begin
        total = (boundary[k + 1] - boundary[k]) * ONE;
        steep = (total - STRIP_MESH_SPAN * STEP_MIN_32) / (STEP_MAX_32 - STEP_MIN_32);
        steep = minimum(maximum(steep, 0), STRIP_MESH_SPAN);
        rest  = total - steep * STEP_MAX_32 - (STRIP_MESH_SPAN - steep) * STEP_MIN_32;
        for (int i = 0; i < STRIP_MESH_SPAN; i++)
          order[i] = i;
        for (int i = STRIP_MESH_SPAN - 1; i > 0; i--) begin
          swap_with        = hash4(eye_seed, k, i, 32'h6d65_7368) % (i + 1);
          temp             = order[i];
          order[i]         = order[swap_with];
          order[swap_with] = temp;
        end
        for (int i = 0; i < STRIP_MESH_SPAN; i++) begin
          if (i < steep)
            width[order[i]] = STEP_MAX_32;
          else
            width[order[i]] = STEP_MIN_32 + rest / (STRIP_MESH_SPAN - steep)
                            + ((i - steep) < (rest % (STRIP_MESH_SPAN - steep)) ? 1 : 0);
        end
        column = boundary[k] * ONE;
        for (int i = 0; i < STRIP_MESH_SPAN; i++) begin
          for (int r = 0; r < mesh_rows(); r++)
            px[STRIP_MESH_SPAN * k + i][r] = column;
          column += width[i];
        end
      end
      for (int r = 0; r < mesh_rows(); r++)
        px[EYE_MESH_COLUMNS - 1][r] = boundary[4] * ONE;

      // Vertical intervals, keeping the last output row inside the frame
      interval = new[mesh_rows() - 1];
      tilt  = 8140;
      slack = frame_rows * ONE - 64 - tilt
            - (mesh_rows() - 2) * STEP_MIN_32 - (STEP_MIN_32 * 31) / 32;
      if (slack < 0) begin
        tilt  = maximum(tilt + slack, 0);
        slack = 0;
      end
      foreach (interval[j])
        interval[j] = STEP_MIN_32;
      for (int pass = 0; pass < interval.size(); pass++) begin
        int j;
        j = (pass == 0 && interval.size() > 1) ? 1 : ((pass == 1) ? 0 : pass);
        if (j == interval.size() - 1) begin
          extra = minimum(slack * 32 / 31, STEP_MAX_32 - STEP_MIN_32);
          slack -= extra * 31 / 32;
        end
        else begin
          extra = minimum(slack, STEP_MAX_32 - STEP_MIN_32);
          slack -= extra;
        end
        interval[j] += extra;
      end

      // Rows, with the tilt as a triangle wave over the strips
      for (int c = 0; c < EYE_MESH_COLUMNS; c++) begin
        phase = c % (2 * STRIP_MESH_SPAN);
        if (phase > STRIP_MESH_SPAN)
          phase = 2 * STRIP_MESH_SPAN - phase;
        if (eye_seed & 1)
          phase = STRIP_MESH_SPAN - phase;
        py[c][0] = (tilt * phase) / STRIP_MESH_SPAN;
        for (int r = 1; r < mesh_rows(); r++)
          py[c][r] = py[c][r - 1] + interval[r - 1];
      end
    endfunction

    // ---- Points as the slice and the top receive them -------------------
    function logic [59:0] slice_point(int strip, int frame, int row, int column);
      logic [22:0] x;
      logic [22:0] y;
      x = px[STRIP_MESH_SPAN * strip + column][row];
      y = py[STRIP_MESH_SPAN * strip + column][row];
      return {frame[1:0], row[6:0], column[4:0], x, y};
    endfunction

    function logic [63:0] top_slot(int eye, int frame, int row, int column);
      logic [22:0] x;
      logic [22:0] y;
      x = px[column][row];
      y = py[column][row];
      return {1'b1, eye[0], frame[1:0], row[6:0], column[6:0], x, y};
    endfunction
  endclass

  // ===========================================================================
  // Raw image
  // ===========================================================================
  bit          frame_key_valid;
  int          frame_key_seed;
  int          frame_key_eye;
  int          frame_key_frame;
  int unsigned frame_key_last;

  // Tiles of 8 rows by 16 columns, shifted per frame, each filled in one of
  // twelve ways: noise, edges in three directions, Bayer-plane extremes (G8
  // overflow and underflow), salt and pepper, flat areas and low noise (ties),
  // near-white and near-black noise (values at the site clamp) and stripes.
  function automatic int raw_sample(int seed, int eye, int frame, int row, int col);
    int unsigned frame_key;
    int unsigned tile_key;
    int unsigned noise;
    int local_row;
    int local_col;
    int tile_row;
    int tile_col;
    int level_a;
    int level_b;
    int boundary_place;
    int plane;

    if (!frame_key_valid || seed != frame_key_seed || eye != frame_key_eye || frame != frame_key_frame) begin
      frame_key_valid = 1;
      frame_key_seed  = seed;
      frame_key_eye   = eye;
      frame_key_frame = frame;
      frame_key_last  = hash4(seed, eye, frame, 32'h5744_0100);
    end
    frame_key = frame_key_last;
    tile_row  = (row + (frame_key & 7)) >> 3;
    tile_col  = (col + ((frame_key >> 3) & 15)) >> 4;
    local_row = (row + (frame_key & 7)) & 7;
    local_col = (col + ((frame_key >> 3) & 15)) & 15;
    tile_key  = hash32(frame_key ^ (tile_row * 32'h9e37_79b1) ^ (tile_col * 32'h85eb_ca77) ^ 32'h7469_6c65);
    noise     = hash32(frame_key ^ (row * 32'h27d4_eb2f) ^ (col * 32'h1656_67b1));
    level_a   = (tile_key >> 8) & 4095;
    level_b   = (tile_key >> 20) & 4095;
    boundary_place      = tile_key >> 4;

    case (tile_key % 12)
      0, 1:
        return noise & 4095;
      2:
        return minimum(((local_col < (boundary_place & 15)) ? level_a : level_b) + (noise & 3), 4095);
      3:
        return minimum(((local_row < (boundary_place & 7)) ? level_a : level_b) + (noise & 3), 4095);
      4: begin
        if (boundary_place & 16)
          return ((2 * local_row + local_col) < (boundary_place & 31)) ? level_a : level_b;
        return ((local_col - 2 * local_row + 14) < (boundary_place & 31)) ? level_a : level_b;
      end
      5: begin
        plane = 2 * (row & 1) + (col & 1);
        case ((tile_key >> (8 + 2 * plane)) & 3)
          0:       return 0;
          1:       return 4095;
          2:       return 4095 - (noise & 15);
          default: return noise & 15;
        endcase
      end
      6:
        return (noise & 1) ? 4095 : 0;
      7:
        return level_a;
      8:
        return minimum(level_a + (noise & 3), 4095);
      9:
        return 4095 - (noise & 3);
      10:
        return noise & 3;
      default: begin
        if (boundary_place & 1)
          return ((local_col >> ((boundary_place >> 1) & 1)) & 1) ? level_a : level_b;
        return ((local_row >> ((boundary_place >> 1) & 1)) & 1) ? level_a : level_b;
      end
    endcase
  endfunction

  // Camera beat: four samples, column 4 beat + s in bits 12s+11 to 12s
  function automatic logic [47:0] raw_beat(int seed, int eye, int frame, int row, int beat);
    logic [47:0] data;
    for (int s = 0; s < 4; s++)
      data[12 * s +: 12] = 12'(raw_sample(seed, eye, frame, row, 4 * beat + s));
    return data;
  endfunction

  // ===========================================================================
  // Slice function
  // ===========================================================================

  // ---- Mesh interpolation -----------------------------------------------
  function automatic longint column_interp(wdu_mesh mesh, int column, int v, bit vertical);
    int j;
    int b;
    int upper;
    int lower;
    j = v >> 5;
    b = v & 31;
    if (vertical) begin
      upper = coordinate(mesh.py[column][j]);
      lower = coordinate(mesh.py[column][j + 1]);
    end
    else begin
      upper = coordinate(mesh.px[column][j]);
      lower = coordinate(mesh.px[column][j + 1]);
    end
    return longint'(upper) * (32 - b) + longint'(lower) * b;
  endfunction

  function automatic void interpolate(wdu_mesh mesh, int strip, int u, int v, output int x, output int y);
    int i;
    int a;
    int c;
    i = u >> 5;
    a = u & 31;
    c = STRIP_MESH_SPAN * strip + i;
    x = int'((column_interp(mesh, c, v, 0) * (32 - a) + column_interp(mesh, c + 1, v, 0) * a) >>> 10);
    y = int'((column_interp(mesh, c, v, 1) * (32 - a) + column_interp(mesh, c + 1, v, 1) * a) >>> 10);
  endfunction

  // ---- Row bounds and write cap -----------------------------------------
  function automatic void row_bounds(wdu_mesh mesh, int strip, int v, output int lo, output int hi);
    longint cy;
    longint low;
    longint high;
    for (int c = 0; c <= STRIP_MESH_SPAN; c++) begin
      cy = column_interp(mesh, STRIP_MESH_SPAN * strip + c, v, 1);
      if (c == 0 || cy < low)
        low = cy;
      if (c == 0 || cy > high)
        high = cy;
    end
    lo = int'(low >>> 15);
    hi = int'(high >>> 15);
  endfunction

  function automatic int oldest_row(wdu_mesh mesh, int strip, int v);
    int lo;
    int hi;
    row_bounds(mesh, strip, v, lo, hi);
    return maximum(0, minimum(lo - 2, mesh.frame_rows - 4));
  endfunction

  function automatic int write_cap(wdu_mesh mesh, int strip, int v);
    return oldest_row(mesh, strip, v) + 15;
  endfunction

  // Last row of the frame that output row v waits for
  function automatic int wait_row(wdu_mesh mesh, int strip, int v);
    int lo;
    int hi;
    row_bounds(mesh, strip, v, lo, hi);
    return minimum(minimum(maximum(hi, 0) + 3, mesh.frame_rows - 1), write_cap(mesh, strip, v));
  endfunction

  // ---- Legality of a mesh ---------------------------------------------
  // Gives the first rule of a legal mesh that the mesh breaks in one strip,
  // or in the whole eye for strip -1, or an empty string. Source x rises
  // along a row of a legal mesh, so the window bounds are checked at the
  // first and last pixel of each strip.
  function automatic string broken_rule(wdu_mesh mesh, int strip);
    int first;
    int last;
    int step;
    int x;
    int y;
    int lo;
    int hi;
    int eye_lo;
    int eye_hi;
    first = (strip < 0) ? 0 : strip;
    last  = (strip < 0) ? 3 : strip;
    for (int r = 0; r < mesh.mesh_rows(); r++)
      for (int c = STRIP_MESH_SPAN * first; c < STRIP_MESH_SPAN * (last + 1); c++) begin
        step = mesh.px[c + 1][r] - mesh.px[c][r];
        if (step < STEP_MIN_32 || step > STEP_MAX_32)
          return $sformatf("horizontal step %0d at mesh column %0d row %0d", step, c, r);
      end
    for (int r = 0; r < mesh.mesh_rows() - 1; r++)
      for (int c = STRIP_MESH_SPAN * first; c <= STRIP_MESH_SPAN * (last + 1); c++) begin
        step = mesh.py[c][r + 1] - mesh.py[c][r];
        if (step < STEP_MIN_32 || step > STEP_MAX_32)
          return $sformatf("vertical step %0d at mesh column %0d row %0d", step, c, r);
      end
    for (int v = 0; v < mesh.frame_rows; v++) begin
      eye_lo = 1 << 30;
      eye_hi = -(1 << 30);
      for (int k = first; k <= last; k++) begin
        row_bounds(mesh, k, v, lo, hi);
        if (hi - lo > 8)
          return $sformatf("strip %0d output row %0d spans rows %0d to %0d", k, v, lo, hi);
        eye_lo = minimum(eye_lo, lo);
        eye_hi = maximum(eye_hi, hi);
        for (int u = 0; u < STRIP_COLUMNS; u += STRIP_COLUMNS - 1) begin
          interpolate(mesh, k, u, v, x, y);
          if (x < strip_xmin(k) * ONE || x >= (strip_xmax(k) + 1) * ONE)
            return $sformatf("strip %0d pixel (%0d, %0d) at column %0d/1024", k, u, v, x);
          if (y < 0 || y >= mesh.frame_rows * ONE)
            return $sformatf("strip %0d pixel (%0d, %0d) at row %0d/1024", k, u, v, y);
        end
      end
      if (eye_hi - eye_lo > 35)
        return $sformatf("output row %0d spans rows %0d to %0d across the eye", v, eye_lo, eye_hi);
    end
    return "";
  endfunction

  // ---- Demosaic of one site ---------------------------------------------
  // Site (dx, dy) of the 6 x 6 window, with its Bayer colour from the
  // unreflected image row and column parities.
  function automatic void demosaic_site(int window[6][6], int dx, int dy, bit row_odd, bit col_odd,
                                        output int r8, output int g8, output int b8);
    int n[5][5];
    int h8;
    int v8;
    int c8;
    int d8;
    int gh;
    int gv;
    int gh4;
    int gv4;
    int d1;
    int d2;

    // Neighbourhood, n[q + 2][p + 2] = N(p, q)
    for (int q = 0; q < 5; q++)
      for (int p = 0; p < 5; p++)
        n[q][p] = window[dy + q][dx + p];

    if (row_odd != col_odd) begin
      g8 = 8 * n[2][2];
      h8 = 4 * (n[2][1] + n[2][3]);
      v8 = 4 * (n[1][2] + n[3][2]);
      if (!row_odd) begin
        r8 = h8;
        b8 = v8;
      end
      else begin
        b8 = h8;
        r8 = v8;
      end
    end
    else begin
      c8  = 8 * n[2][2];
      gh  = magnitude(n[2][1] - n[2][3]) + magnitude(2 * n[2][2] - n[2][0] - n[2][4]);
      gv  = magnitude(n[1][2] - n[3][2]) + magnitude(2 * n[2][2] - n[0][2] - n[4][2]);
      gh4 = 2 * (n[2][1] + n[2][3]) + 2 * n[2][2] - n[2][0] - n[2][4];
      gv4 = 2 * (n[1][2] + n[3][2]) + 2 * n[2][2] - n[0][2] - n[4][2];
      if (gh < gv)
        g8 = 2 * gh4;
      else if (gv < gh)
        g8 = 2 * gv4;
      else
        g8 = gh4 + gv4;
      d1 = magnitude(n[1][1] - n[3][3]);
      d2 = magnitude(n[1][3] - n[3][1]);
      if (d1 < d2)
        d8 = 4 * (n[1][1] + n[3][3]);
      else if (d2 < d1)
        d8 = 4 * (n[1][3] + n[3][1]);
      else
        d8 = 2 * (n[1][1] + n[3][3] + n[1][3] + n[3][1]);
      if (!row_odd) begin
        r8 = c8;
        b8 = d8;
      end
      else begin
        b8 = c8;
        r8 = d8;
      end
    end

    r8 = minimum(maximum(r8, 0), 32760);
    g8 = minimum(maximum(g8, 0), 32760);
    b8 = minimum(maximum(b8, 0), 32760);
  endfunction

  // ---- Bilinear blend of one channel ------------------------------------
  function automatic int blend(int s00, int s10, int s01, int s11, int fx, int fy);
    int t0;
    int t1;
    int sum;
    t0  = s00 * (32 - fx) + s10 * fx;
    t1  = s01 * (32 - fx) + s11 * fx;
    sum = t0 * (32 - fy) + t1 * fy;
    return minimum(1023, (sum + 16384) >> 15);
  endfunction

  // ---- Pixel from a window ----------------------------------------------
  function automatic int window_pixel(int window[6][6], int x0, int y0, int fx, int fy);
    int r8[2][2];
    int g8[2][2];
    int b8[2][2];
    int red;
    int green;
    int blue;
    for (int dy = 0; dy < 2; dy++)
      for (int dx = 0; dx < 2; dx++)
        demosaic_site(window, dx, dy, bit'((y0 + dy) & 1), bit'((x0 + dx) & 1),
                      r8[dy][dx], g8[dy][dx], b8[dy][dx]);
    red   = blend(r8[0][0], r8[0][1], r8[1][0], r8[1][1], fx, fy);
    green = blend(g8[0][0], g8[0][1], g8[1][0], g8[1][1], fx, fy);
    blue  = blend(b8[0][0], b8[0][1], b8[1][0], b8[1][1], fx, fy);
    return (red << 20) | (green << 10) | blue;
  endfunction

  // ---- Position clamp ------------------------------------------------------
  // Clamps a position to the strip's legal columns and the frame's rows, and
  // sets range_error when a clamp acted.
  function automatic void clamp_position(int strip, int frame_rows, inout int x, inout int y,
                                         inout bit range_error);
    if (x < strip_xmin(strip) * ONE) begin
      x = strip_xmin(strip) * ONE;
      range_error = 1;
    end
    if (x >= (strip_xmax(strip) + 1) * ONE) begin
      x = (strip_xmax(strip) + 1) * ONE - 1;
      range_error = 1;
    end
    if (y < 0) begin
      y = 0;
      range_error = 1;
    end
    if (y >= frame_rows * ONE) begin
      y = frame_rows * ONE - 1;
      range_error = 1;
    end
  endfunction

  // ---- Clamped position and window rows ---------------------------------
  // Gives the clamped position and the six window rows after reflection and
  // the cap, and whether any clamp acted.
  function automatic void pixel_place(wdu_mesh mesh, int strip, int u, int v,
                                      output int x, output int y, output int rows[6],
                                      output bit range_error);
    int frame_rows;
    int cap;
    int y0;
    frame_rows  = mesh.frame_rows;
    range_error = 0;
    interpolate(mesh, strip, u, v, x, y);
    clamp_position(strip, frame_rows, x, y, range_error);

    cap = write_cap(mesh, strip, v);
    y0  = y >>> 10;
    for (int wr = 0; wr < 6; wr++) begin
      rows[wr] = reflect(y0 - 2 + wr, frame_rows);
      if (rows[wr] > cap) begin
        rows[wr] = cap;
        range_error = 1;
      end
    end
  endfunction

  // ---- Expected output pixel --------------------------------------------
  function automatic void expected_pixel(wdu_mesh mesh, int seed, int eye, int frame, int strip,
                                         int u, int v, output int rgb, output bit range_error);
    int x;
    int y;
    int x0;
    int rows[6];
    int window[6][6];
    pixel_place(mesh, strip, u, v, x, y, rows, range_error);
    x0 = x >>> 10;
    for (int wr = 0; wr < 6; wr++)
      for (int wc = 0; wc < 6; wc++)
        window[wr][wc] = raw_sample(seed, eye, frame, rows[wr], reflect(x0 - 2 + wc, IMAGE_COLUMNS));
    rgb = window_pixel(window, x0, y >>> 10, (x >> 5) & 31, (y >> 5) & 31);
  endfunction

endpackage
