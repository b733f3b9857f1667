// ===========================================================================
// wdu_raw_distributor.sv
// Camera beat broadcast to the four slices of an eye
// ===========================================================================

module wdu_raw_distributor
  import wdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---- Camera port --------------------------------------------------------
  input  logic                  cam_valid,
  output logic                  cam_ready,
  input  logic [47:0]           cam_data,
  input  logic                  cam_sof,
  input  logic                  cam_eol,

  // ---- Frame sequencer ----------------------------------------------------
  input  logic                  abort_event,
  input  logic                  frame_complete,
  input  logic                  frame_output,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,
  output logic                  frame_pending,
  output logic [FRAME_TAG_BITS-1:0] frame_number,
  output logic                  frame_begin,
  output logic                  frame_skip,

  // ---- Slice raw ports ----------------------------------------------------
  output logic [3:0]            raw_valid,
  input  logic [3:0]            raw_ready,
  output logic [3:0][47:0]      raw_data,
  output logic [3:0]            raw_sof,
  output logic [3:0]            raw_eol,
  output logic [3:0][1:0]       raw_frame,

  // ---- Register file ------------------------------------------------------
  output logic                  frame_started
);

  localparam int STRIP_BEATS   = STRIP_COLUMNS / BEAT_SAMPLES;
  localparam int OVERLAP_BEATS = STRIP_OVERLAP / BEAT_SAMPLES;
  localparam int RAW_BEATS     = RAW_COLUMNS / BEAT_SAMPLES;
  localparam int LAST_BEAT     = IMAGE_COLUMNS / BEAT_SAMPLES - 1;

  logic                      beat_valid;
  logic                      beat_ready;
  logic [47:0]               beat_data;
  logic                      beat_sof;
  logic                      beat_eol;

  logic                      aligned;
  logic [9:0]                beat_count;
  logic                      row_first;
  logic [FRAME_TAG_BITS-1:0] frame_count;
  logic                      frame_open;
  logic [FRAME_ROW_BITS-1:0] row_count;
  logic                      skip;
  logic                      frame_start;
  logic [1:0]                frames_ahead;
  logic [FRAME_TAG_BITS-1:0] frame_base;
  logic [9:0]                beat_index;
  logic                      beat_first_row;
  logic [FRAME_TAG_BITS-1:0] beat_frame;
  logic [3:0]                beat_target;
  logic [3:0]                beat_first;
  logic [3:0]                beat_last;

  logic [3:0]                pending;
  logic [3:0]                lane_ready;
  logic                      fork_free;
  logic                      load;
  logic [47:0]               fork_data;
  logic [FRAME_TAG_BITS-1:0] fork_frame;
  logic [3:0]                fork_sof;
  logic [3:0]                fork_eol;

  // ---- Camera input stage -------------------------------------------------
  wdu_top_elastic #(
    .WIDTH (50)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cam_valid),
    .in_ready  (cam_ready),
    .in_data   ({cam_sof, cam_eol, cam_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  ({beat_sof, beat_eol, beat_data})
  );

  // ---- Beat position ------------------------------------------------------
  assign beat_index     = beat_sof ? '0 : beat_count;
  assign beat_first_row = beat_sof || row_first;
  assign beat_frame     = beat_sof ? frame_base + 1'b1 : frame_base;

  // Beats ahead of the first frame start after reset have no known column
  // and are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      beat_count  <= '0;
      row_first   <= 1'b0;
    end else if (load) begin
      aligned     <= aligned || beat_sof;
      beat_count  <= beat_eol ? '0 : beat_index + 1'b1;
      row_first   <= beat_first_row && !beat_eol;
    end
  end

  // The register file locks FRAME_ROWS from the first frame start on.
  assign frame_started = aligned;

  // ---- Frames ahead of the eye --------------------------------------------
  // Camera frames started and not yet finished by all four slices, up to
  // two. An abort ends the frames in progress. A start that follows no pixel
  // since the eye's last finished frame counts as the only one, since the
  // slices dropped any frame started before it as older than their mesh.
  assign frame_start   = load && beat_sof;
  assign frame_pending = frames_ahead != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_ahead <= '0;
    end else if (abort_event) begin
      frames_ahead <= {1'b0, frame_start};
    end else if (frame_start && !frame_output) begin
      frames_ahead <= 2'd1;
    end else if (frame_start && !frame_complete && frames_ahead != 2'd2) begin
      frames_ahead <= frames_ahead + 1'b1;
    end else if (frame_complete && !frame_start && frames_ahead != 2'd0) begin
      frames_ahead <= frames_ahead - 1'b1;
    end
  end

  // ---- Frame number -------------------------------------------------------
  // An abort counts the frame that the camera skipped only when it finds the
  // camera between frames and the eye done with every started frame, ahead
  // of a frame start taken in the same cycle. The count resets to 3 so that
  // the first frame after reset is 0.
  assign skip         = abort_event && !frame_open && !frame_pending;
  assign frame_base   = frame_count + FRAME_TAG_BITS'(skip);
  assign frame_number = frame_count;
  assign frame_begin  = frame_start;
  assign frame_skip   = skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '1;
      frame_open  <= 1'b0;
      row_count   <= '0;
    end else begin
      frame_count <= load ? beat_frame : frame_base;

      if (frame_start) begin
        row_count <= '0;
      end else if (load && beat_eol) begin
        row_count <= row_count + 1'b1;
      end

      if (frame_start) begin
        frame_open <= 1'b1;
      end else if (abort_event) begin
        frame_open <= 1'b0;
      end else if (load && beat_eol && row_count + 1'b1 == frame_rows) begin
        frame_open <= 1'b0;
      end
    end
  end

  // ---- Strip selection ----------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_strip
    localparam int START = STRIP_BEATS * k - OVERLAP_BEATS;
    localparam int FIRST = (k == 0) ? 0 : START;
    localparam int LAST  = (k == 3) ? LAST_BEAT : START + RAW_BEATS - 1;

    if (FIRST == 0) begin : g_west
      assign beat_target[k] = beat_index <= 10'(LAST);
    end else begin : g_inner
      assign beat_target[k] = beat_index >= 10'(FIRST) && beat_index <= 10'(LAST);
    end

    assign beat_first[k] = beat_first_row && beat_index == 10'(FIRST);
    assign beat_last[k]  = beat_index == 10'(LAST);
  end

  // ---- Fork ---------------------------------------------------------------
  assign fork_free  = &(~pending | lane_ready);
  assign load       = beat_valid && fork_free;
  assign beat_ready = fork_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load) begin
      pending <= (aligned || beat_sof) ? beat_target : '0;
    end else begin
      pending <= pending & ~lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fork_data  <= beat_data;
      fork_frame <= beat_frame;
      fork_sof   <= beat_first;
      fork_eol   <= beat_last;
    end
  end

  // ---- Lane stages --------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_lane
    wdu_top_elastic #(
      .WIDTH (52)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (pending[k]),
      .in_ready  (lane_ready[k]),
      .in_data   ({fork_sof[k], fork_eol[k], fork_frame, fork_data}),
      .out_valid (raw_valid[k]),
      .out_ready (raw_ready[k]),
      .out_data  ({raw_sof[k], raw_eol[k], raw_frame[k], raw_data[k]})
    );
  end

endmodule
