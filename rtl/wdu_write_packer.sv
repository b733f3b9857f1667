// ===========================================================================
// wdu_write_packer.sv
// Raw beats packed into ring words with parity
// ===========================================================================

module wdu_write_packer
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                strip,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,

  // ---- Raw beats ------------------------------------------------------------
  input  logic                      raw_valid,
  output logic                      raw_ready,
  input  logic [47:0]               raw_data,
  input  logic                      raw_sof,
  input  logic                      raw_eol,
  input  logic [1:0]                raw_frame,

  // ---- Frame synchronization ------------------------------------------------
  output logic                      camera_start_pending,
  output logic [1:0]                camera_start_tag,
  input  logic                      camera_start_accept,
  input  logic                      camera_start_drop,

  // ---- Ring flow control ----------------------------------------------------
  input  logic [ROW_INDEX_BITS-1:0] write_cap,
  output logic [ROW_INDEX_BITS-1:0] rows_written,

  // ---- Word to the bank scheduler -------------------------------------------
  output logic                      head_valid,
  output logic [WORD_BITS-1:0]      head_data,
  output logic [1:0]                head_slot,
  output logic [1:0]                head_bank,
  output logic [6:0]                head_word,
  input  logic                      head_pop
);

  localparam int BEAT_BITS       = BEAT_SAMPLES * SAMPLE_BITS + 4;
  localparam int HOLD_SAMPLES    = WORD_SAMPLES - 2;
  localparam int ENTRY_BITS      = 2 + 4 + DATA_BITS;
  localparam int BUFFER_WORDS    = 4;
  localparam int EDGE_FIRST_WORD = STRIP_OVERLAP / WORD_SAMPLES;
  localparam int EDGE_FIRST_HALF = (STRIP_OVERLAP % WORD_SAMPLES) / 2;

  typedef enum logic [1:0] {
    SYNC_DISCARD,
    SYNC_PENDING,
    SYNC_RUN
  } sync_state_t;

  // ---- Input register -------------------------------------------------------
  logic                                     beat_valid;
  logic                                     beat_take;
  logic [BEAT_SAMPLES-1:0][SAMPLE_BITS-1:0] beat_sample;
  logic                                     beat_sof;
  logic                                     beat_eol;
  logic [1:0]                               beat_frame;

  wdu_ring_skid #(
    .WIDTH (BEAT_BITS)
  ) u_beat_skid (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (raw_valid),
    .in_ready  (raw_ready),
    .in_data   ({raw_frame, raw_eol, raw_sof, raw_data}),
    .out_valid (beat_valid),
    .out_ready (beat_take),
    .out_data  ({beat_frame, beat_eol, beat_sof, beat_sample})
  );

  // ---- Frame synchronization ------------------------------------------------
  sync_state_t sync_state;
  logic        first_frame;
  logic        frame_opened;
  logic        frame_start;

  assign camera_start_pending = (sync_state == SYNC_PENDING);
  assign camera_start_tag     = beat_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_state <= SYNC_DISCARD;
    end else begin
      case (sync_state)
        SYNC_DISCARD: begin
          if (beat_valid && beat_sof) begin
            sync_state <= SYNC_PENDING;
          end
        end
        SYNC_PENDING: begin
          if (camera_start_accept) begin
            sync_state <= SYNC_RUN;
          end else if (camera_start_drop) begin
            sync_state <= SYNC_DISCARD;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---- Beat acceptance ------------------------------------------------------
  logic [FRAME_ROW_BITS-1:0] row_in_frame;
  logic [ROW_INDEX_BITS-1:0] row_index;
  logic [ROW_INDEX_BITS-1:0] frame_base;
  logic [ROW_INDEX_BITS-1:0] cap_margin;
  logic                      row_open;
  logic                      row_dropped;
  logic                      cap_ok;
  logic                      buffer_space;
  logic                      beat_write;

  assign frame_start = (sync_state == SYNC_RUN) && beat_valid && beat_sof && !frame_opened;
  assign row_dropped = (row_in_frame >= frame_rows);
  assign cap_margin  = write_cap - row_index;
  assign cap_ok      = !cap_margin[ROW_INDEX_BITS-1];

  always_comb begin
    case (sync_state)
      SYNC_DISCARD: beat_take = !beat_sof;
      SYNC_PENDING: beat_take = camera_start_drop;
      default:      beat_take = !frame_start && (row_dropped || ((row_open || cap_ok) && buffer_space));
    endcase
  end

  assign beat_write = (sync_state == SYNC_RUN) && beat_valid && !frame_start && !row_dropped
                      && (row_open || cap_ok) && buffer_space;

  // ---- Rows and frames ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      first_frame  <= 1'b1;
      frame_opened <= 1'b0;
      frame_base   <= '0;
      row_index    <= '0;
      row_in_frame <= '0;
      row_open     <= 1'b0;
    end else if (frame_start) begin
      first_frame  <= 1'b0;
      frame_opened <= 1'b1;
      row_in_frame <= '0;
      row_open     <= 1'b0;
      if (!first_frame) begin
        frame_base <= frame_base + ROW_INDEX_BITS'(frame_rows);
        row_index  <= frame_base + ROW_INDEX_BITS'(frame_rows);
      end
    end else begin
      if (beat_valid && beat_take) begin
        frame_opened <= 1'b0;
      end
      if (beat_write) begin
        row_open <= !beat_eol;
        if (beat_eol) begin
          row_index    <= row_index + 1'b1;
          row_in_frame <= row_in_frame + 1'b1;
        end
      end
    end
  end

  // ---- Word position --------------------------------------------------------
  logic [2:0] offset_half;
  logic [2:0] row_first_half;
  logic       row_start;
  logic       word_complete;
  logic       word_emit;

  assign row_first_half = (strip == 2'd0) ? 3'(EDGE_FIRST_HALF) : 3'd0;
  assign word_complete  = (offset_half >= 3'd3);
  assign word_emit      = word_complete || beat_eol;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      offset_half <= row_first_half;
      row_start   <= 1'b1;
    end else if (beat_write) begin
      if (beat_eol) begin
        offset_half <= row_first_half;
        row_start   <= 1'b1;
      end else begin
        offset_half <= (offset_half >= 3'd3) ? offset_half - 3'd3 : offset_half + 3'd2;
        row_start   <= row_start && !word_emit;
      end
    end
  end

  // ---- Sample placement -----------------------------------------------------
  logic [HOLD_SAMPLES-1:0][SAMPLE_BITS-1:0] held_sample;
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] placed_sample;
  logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] word_sample;

  always_comb begin
    for (int i = 0; i < WORD_SAMPLES; i++) begin
      placed_sample[i] = '0;
      for (int h = 0; h < WORD_SAMPLES / 2; h++) begin
        if (offset_half == 3'(h) && i >= 2 * h && i < 2 * h + BEAT_SAMPLES) begin
          placed_sample[i] = beat_sample[i - 2 * h];
        end
      end
      word_sample[i] = placed_sample[i];
      if (i < HOLD_SAMPLES) begin
        word_sample[i] = placed_sample[i] | held_sample[i];
      end
    end
  end

  // A word completed at offset 8 leaves the last two samples of the beat for
  // the next word.
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      held_sample <= '0;
    end else if (beat_write) begin
      for (int i = 0; i < HOLD_SAMPLES; i++) begin
        if (!word_emit) begin
          held_sample[i] <= word_sample[i];
        end else if (i < 2 && offset_half == 3'd4 && !beat_eol) begin
          held_sample[i] <= beat_sample[i + 2];
        end else begin
          held_sample[i] <= '0;
        end
      end
    end
  end

  // ---- Write buffer ---------------------------------------------------------
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  head_row_start;
  logic                  head_row_end;
  logic [DATA_BITS-1:0]  head_sample;

  wdu_ring_write_buffer #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (BUFFER_WORDS)
  ) u_write_buffer (
    .clk        (clk),
    .rst        (rst),
    .push       (beat_write && word_emit),
    .push_data  ({row_start, beat_eol, row_index[3:0], word_sample}),
    .space      (buffer_space),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .pop        (head_pop)
  );

  assign {head_row_start, head_row_end, head_slot, head_bank, head_sample} = head_entry;

  // ---- Word address and parity ----------------------------------------------
  logic [6:0]             row_first_word;
  logic [6:0]             next_word;
  logic [PARITY_BITS-1:0] head_parity;

  assign row_first_word = (strip == 2'd0) ? 7'(EDGE_FIRST_WORD) : 7'd0;
  assign head_word      = head_row_start ? row_first_word : next_word;

  always_ff @(posedge clk) begin
    if (head_pop) begin
      next_word <= head_word + 1'b1;
    end
  end

  wdu_parity u_parity (
    .data   (head_sample),
    .slot   (head_slot),
    .bank   (head_bank),
    .word   (head_word),
    .parity (head_parity)
  );

  assign head_data = {head_parity, head_sample};

  // ---- Rows written ---------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_written <= '0;
    end else if (head_pop && head_row_end) begin
      rows_written <= rows_written + 1'b1;
    end
  end

endmodule
