// ===========================================================================
// wdu_pixel_output.sv
// Pixel FIFO, output register and frame status
// ===========================================================================

module wdu_pixel_output
  import wdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // ---- Pixels from the demosaic -------------------------------------------
  input  logic                pixel_valid,
  input  logic [RGB_BITS-1:0] pixel_rgb,
  input  logic                pixel_sof,
  input  logic                pixel_eol,
  input  logic                pixel_last,

  // ---- Frame start, the first position taken by the raw ring --------------
  input  logic                frame_begin,

  // ---- Pixel port ---------------------------------------------------------
  output logic                out_valid,
  input  logic                out_ready,
  output logic [RGB_BITS-1:0] out_rgb,
  output logic                out_sof,
  output logic                out_eol,

  // ---- Credit and status --------------------------------------------------
  output logic                pixel_taken,
  output logic                row_done,
  output logic                frame_done,
  output logic                busy
);

  localparam int ENTRY_BITS   = RGB_BITS + 3;
  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  typedef logic [ENTRY_BITS-1:0] entry_t;

  // =========================================================================
  // FIFO
  // =========================================================================

  entry_t                  entry [OUTPUT_DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    empty;
  entry_t                  incoming;
  entry_t                  head;

  assign incoming = {pixel_last, pixel_eol, pixel_sof, pixel_rgb};
  assign empty    = write_pointer == read_pointer;

  // An incoming pixel is always written, and when the FIFO is empty it is
  // also popped into the output register in the same cycle. The port ready
  // then reaches only the output register and the read pointer.
  assign head = empty ? incoming : entry[read_pointer[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      entry[write_pointer[POINTER_BITS-1:0]] <= incoming;
    end
  end

  // =========================================================================
  // Output register
  // =========================================================================

  logic   taken;
  logic   output_free;
  logic   pop;
  logic   out_last;

  assign taken       = out_valid && out_ready;
  assign output_free = !out_valid || taken;
  assign pop         = output_free && (!empty || pixel_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (pixel_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (output_free) begin
        out_valid <= !empty || pixel_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_last, out_eol, out_sof, out_rgb} <= head;
    end
  end

  // =========================================================================
  // Credit and status
  // =========================================================================

  logic [1:0] frames_open;
  logic [1:0] frames_next;

  assign frames_next = frames_open + {1'b0, frame_begin} - {1'b0, taken && out_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_taken <= 1'b0;
      row_done    <= 1'b0;
      frame_done  <= 1'b0;
      frames_open <= '0;
      busy        <= 1'b0;
    end else begin
      pixel_taken <= taken;
      row_done    <= taken && out_eol;
      frame_done  <= taken && out_last;
      frames_open <= frames_next;
      busy        <= frames_next != 2'd0;
    end
  end

  // =========================================================================
  // Assertions
  // =========================================================================

  // Each check judges the cycle after the one in which it starts, so that a
  // gate-level run from a random start is not judged at the first edge,
  // before the registered reset has acted.
  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> (!(pixel_valid && ((write_pointer - read_pointer) == (POINTER_BITS+1)'(OUTPUT_DEPTH)))));

endmodule
