// ===========================================================================
// wdu_frame_sequencer.sv
// Frame counters, cycle counters and per-eye watchdog
// ===========================================================================

module wdu_frame_sequencer (
  input  logic             clk,
  input  logic             rst_n,

  // ---- Slice status -------------------------------------------------------
  input  logic [7:0]       slice_busy,
  input  logic [7:0]       slice_row_done,
  input  logic [7:0]       slice_frame_done,
  input  logic [7:0]       pixel_taken,
  input  logic [7:0]       pixel_first,

  // ---- Distributors -------------------------------------------------------
  input  logic [1:0]       eye_stall,
  input  logic [1:0]       eye_full,
  input  logic [1:0]       frame_pending,
  input  logic [1:0][1:0]  frame_number,
  input  logic [1:0]       frame_begin,
  input  logic [1:0]       frame_skip,
  output logic [1:0]       frame_complete,
  output logic [1:0]       frame_output,
  output logic [1:0]       abort_starting,

  // ---- Control and status -------------------------------------------------
  input  logic [31:0]      watchdog_limit,
  output logic [1:0]       eye_abort,
  output logic [1:0]       abort_event,
  output logic [1:0][31:0] frames_eye,
  output logic [7:0][31:0] cycles
);

  logic [7:0]       busy;
  logic [7:0]       row_done;
  logic [7:0]       frame_done;
  logic [7:0]       taken;
  logic [7:0]       first;
  logic [1:0]       start;
  logic [1:0]       skipped;

  // ---- Input registers ----------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= '0;
      row_done   <= '0;
      frame_done <= '0;
      taken      <= '0;
      first      <= '0;
      start      <= '0;
      skipped    <= '0;
    end else begin
      busy       <= slice_busy;
      row_done   <= slice_row_done;
      frame_done <= slice_frame_done;
      taken      <= pixel_taken;
      first      <= pixel_first;
      start      <= frame_begin;
      skipped    <= frame_skip;
    end
  end

  // ---- Frame cycles per slice ---------------------------------------------
  // The count runs from the first pixel to the last pixel that left the
  // slice, so it does not depend on when the slice reports the frame done.
  for (genvar k = 0; k < 8; k++) begin : g_slice
    logic        counting;
    logic [31:0] running;
    logic [31:0] running_next;
    logic [31:0] last;
    logic [31:0] last_next;

    assign running_next = first[k] ? 32'd1 : running + 1'b1;
    assign last_next    = taken[k] ? running_next : last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counting  <= 1'b0;
        running   <= '0;
        last      <= '0;
        cycles[k] <= '0;
      end else begin
        if (first[k] || counting) begin
          running <= running_next;
          last    <= last_next;
        end
        if (frame_done[k]) begin
          counting  <= 1'b0;
          cycles[k] <= last_next;
        end else if (first[k]) begin
          counting  <= 1'b1;
        end
      end
    end
  end

  // ---- Per eye ------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_eye
    logic [3:0]  done;
    logic        complete;
    logic        counted;
    logic        progress;
    logic        behind;
    logic [31:0] since_start;
    logic [31:0] period;
    logic        measured;
    logic [32:0] due_limit;
    logic        late;
    logic        waiting;
    logic        started_busy;
    logic        active;
    logic [31:0] count;
    logic        expired;
    logic [2:0]  abort_count;
    logic        abort_start;

    // ---- Finished frames --------------------------------------------------
    assign complete = &(done | frame_done[4*e +: 4]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done          <= '0;
        counted       <= 1'b0;
        frames_eye[e] <= '0;
      end else begin
        counted <= complete;
        if (abort_start || complete) begin
          done <= '0;
        end else begin
          done <= done | frame_done[4*e +: 4];
        end
        if (counted) begin
          frames_eye[e] <= frames_eye[e] + 1'b1;
        end
      end
    end

    assign frame_complete[e] = counted;

    // ---- Pixels since the last finished frame -----------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_output[e] <= 1'b0;
      end else begin
        frame_output[e] <= |taken[4*e +: 4] || (frame_output[e] && !counted && !abort_start);
      end
    end

    // ---- Frame period -----------------------------------------------------
    // Cycles since the camera's last frame start, and the period between two
    // consecutive starts with no abort of the eye between them. A counted
    // skip moves the reference on by one period, to where the skipped start
    // was due. Until such a period is seen it reads as the largest count, and
    // the camera is never late. The camera is late once more than the period
    // and WATCHDOG have passed since the reference.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_start <= '0;
        period      <= '1;
        measured    <= 1'b0;
        due_limit   <= '1;
        late        <= 1'b0;
      end else begin
        if (start[e]) begin
          since_start <= 32'd1;
          if (measured) begin
            period <= since_start;
          end
        end else if (skipped[e]) begin
          since_start <= since_start > period ? since_start - period : '0;
        end else if (since_start != '1) begin
          since_start <= since_start + 1'b1;
        end

        if (start[e]) begin
          measured <= 1'b1;
        end else if (abort_event[e]) begin
          measured <= 1'b0;
        end

        due_limit <= {1'b0, period} + {1'b0, watchdog_limit};
        late      <= {1'b0, since_start} > due_limit;
      end
    end

    // ---- Watchdog ---------------------------------------------------------
    // A slice starts its next frame as soon as it holds that frame's first
    // mesh row, so busy slices count only on a camera frame that has
    // started. Between frames the eye counts while its camera is one frame
    // behind the other, or late by the frame period, and its slices are busy
    // or full, which finds a skipped frame however long the blanking, and a
    // frame that both cameras skip. While the stream waits for
    // the other eye's slices, a started frame counts only if every slice of
    // this eye is full, so that a stall of the other eye is not charged to
    // this one.
    assign progress     = |taken[4*e +: 4] || |row_done[4*e +: 4];
    assign behind       = 2'(frame_number[1-e] - frame_number[e]) == 2'd1;
    assign waiting      = !frame_pending[e] && (behind || late)
                       && (|busy[4*e +: 4] || eye_full[e]);
    assign started_busy = |busy[4*e +: 4] && frame_pending[e];
    assign active       = waiting || eye_stall[e]
                       || (started_busy && !(eye_stall[1-e] && !eye_full[e]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count   <= '0;
        expired <= 1'b0;
      end else begin
        if (eye_abort[e] || progress) begin
          count <= '0;
        end else if (active) begin
          count <= count + 1'b1;
        end
        expired <= watchdog_limit != '0 && count >= watchdog_limit;
      end
    end

    // ---- Abort ------------------------------------------------------------
    assign abort_start       = expired && !eye_abort[e];
    assign abort_starting[e] = abort_start;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        eye_abort[e]   <= 1'b0;
        abort_count    <= '0;
        abort_event[e] <= 1'b0;
      end else begin
        abort_event[e] <= abort_start;
        if (abort_start) begin
          eye_abort[e] <= 1'b1;
          abort_count  <= '1;
        end else if (eye_abort[e]) begin
          eye_abort[e] <= abort_count != '0;
          abort_count  <= abort_count - 1'b1;
        end
      end
    end
  end

endmodule
