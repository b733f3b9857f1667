// ===========================================================================
// wdu_mesh_store.sv
// Mesh row macros, row fill and retirement
// ===========================================================================

module wdu_mesh_store
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [MESH_ROW_BITS-1:0]  last_row,

  // ---- Mesh points, slice port, registered here ---------------------------
  input  logic                      mesh_valid,
  output logic                      mesh_ready,
  input  logic [59:0]               mesh_data,

  // ---- Frame synchronization ----------------------------------------------
  output logic                      pending,
  output logic [FRAME_TAG_BITS-1:0] pending_tag,
  input  logic                      accept,
  input  logic                      drop,

  // ---- Rows held for the interpolator -------------------------------------
  output logic [1:0]                rows_complete,
  output logic [1:0]                head_slot,
  input  logic                      retire_one,
  input  logic                      retire_two,

  // ---- Read port ----------------------------------------------------------
  input  logic                      read_enable,
  input  logic [MESH_ADDR_BITS-1:0] read_column,
  input  logic [1:0]                read_slot_a,
  input  logic [1:0]                read_slot_b,
  output logic [POINT_BITS-1:0]     read_data_a,
  output logic [POINT_BITS-1:0]     read_data_b
);

  // =========================================================================
  // Point register
  // =========================================================================

  logic                      point_valid;
  logic [FRAME_TAG_BITS-1:0] point_tag;
  logic [MESH_ROW_BITS-1:0]  point_row;
  logic [MESH_ADDR_BITS-1:0] point_column;
  logic [POINT_BITS-1:0]     point_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= mesh_valid && mesh_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (mesh_valid && mesh_ready) begin
      point_tag    <= mesh_data[59:58];
      point_row    <= mesh_data[57:51];
      point_column <= mesh_data[50:46];
      point_value  <= mesh_data[45:0];
    end
  end

  // =========================================================================
  // Row fill
  // =========================================================================

  logic                      seeking;
  logic                      any_tag;
  logic [FRAME_TAG_BITS-1:0] frame_tag;
  logic [MESH_ROW_BITS-1:0]  fill_row;
  logic [4:0]                fill_count;
  logic [1:0]                fill_slot;
  logic [1:0]                pending_count;

  // Store decision
  // After reset or a drop, row 0 of any tag starts a frame. After a frame's
  // last row only the next tag does. A drop flushes the stored rows, and a
  // row-0 point of another tag that arrives in the flush cycle is kept.
  logic row_zero;
  logic next_tag;
  logic start_frame;
  logic continue_frame;
  logic store;
  logic row_done;

  assign row_zero       = (point_row == '0) && (point_column != 5'd31);
  assign next_tag       = any_tag || (point_tag == frame_tag + 1'b1);
  assign start_frame    = point_valid && row_zero && (drop ? (point_tag != frame_tag) : (seeking && next_tag));
  assign continue_frame = point_valid && !drop && !seeking && (point_column != 5'd31)
                          && (point_tag == frame_tag) && (point_row == fill_row);
  assign store          = start_frame || continue_frame;
  assign row_done       = store && !drop && (fill_count == 5'd30);

  // Slot arithmetic
  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic [1:0] retire_count;
  logic [1:0] complete_next;
  logic [4:0] fill_count_next;

  assign retire_count    = retire_two ? 2'd2 : (retire_one ? 2'd1 : 2'd0);
  assign complete_next   = drop ? 2'd0 : rows_complete + {1'b0, row_done} - retire_count;
  assign fill_count_next = drop ? {4'd0, start_frame} :
                           row_done ? 5'd0 :
                           fill_count + {4'd0, store};

  always_ff @(posedge clk) begin
    if (rst) begin
      seeking       <= 1'b1;
      any_tag       <= 1'b1;
      frame_tag     <= '0;
      fill_row      <= '0;
      fill_count    <= '0;
      fill_slot     <= '0;
      head_slot     <= '0;
      rows_complete <= '0;
    end else begin
      rows_complete <= complete_next;
      fill_count    <= fill_count_next;
      head_slot     <= slot_add(head_slot, retire_count);

      if (drop) begin
        fill_slot <= head_slot;
      end else if (row_done) begin
        fill_slot <= slot_add(fill_slot, 2'd1);
      end

      if (start_frame) begin
        seeking   <= 1'b0;
        any_tag   <= 1'b0;
        frame_tag <= point_tag;
        fill_row  <= '0;
      end else if (drop) begin
        seeking   <= 1'b1;
        any_tag   <= 1'b1;
      end else if (row_done) begin
        fill_row  <= fill_row + 1'b1;
        if (fill_row == last_row) begin
          seeking <= 1'b1;
        end
      end
    end
  end

  // Pending frame starts
  // With two-row frames a second row 0 can arrive before the first frame
  // starts, so starts are counted. Frames in the store follow in tag order.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
      pending_tag   <= '0;
    end else begin
      if (drop) begin
        pending_count <= {1'b0, start_frame};
      end else begin
        pending_count <= pending_count + {1'b0, start_frame} - {1'b0, accept};
      end

      if (start_frame && (drop || (pending_count == 2'd0) || ((pending_count == 2'd1) && accept))) begin
        pending_tag <= point_tag;
      end else if (accept) begin
        pending_tag <= pending_tag + 1'b1;
      end
    end
  end

  assign pending = pending_count != 2'd0;

  // Ready
  // The ready register cannot see the point that arrives at this edge, so it
  // counts one point in flight whenever ready is high. The third row then
  // never overflows its slot.
  logic ready_next;

  always_comb begin
    if (complete_next == 2'd3) begin
      ready_next = 1'b0;
    end else if (complete_next == 2'd2) begin
      ready_next = (fill_count_next + {4'd0, mesh_ready}) < 5'd31;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= ready_next;
    end
  end

  // =========================================================================
  // Macros
  // =========================================================================

  logic [1:0]                 write_slot;
  logic [2:0]                 macro_write;
  logic [2:0]                 macro_read;
  logic [2:0][POINT_BITS-1:0] macro_read_data;
  logic [1:0]                 data_slot_a;
  logic [1:0]                 data_slot_b;

  assign write_slot = drop ? head_slot : fill_slot;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      macro_write[m] = store && (write_slot == 2'(m));
      macro_read[m]  = read_enable && ((read_slot_a == 2'(m)) || (read_slot_b == 2'(m)));
    end
  end

  wdu_sram_32x46 u_mesh_row0 (
    .clk        (clk),
    .enable     (macro_write[0] || macro_read[0]),
    .write      (macro_write[0]),
    .address    (macro_write[0] ? point_column : read_column),
    .write_data (point_value),
    .read_data  (macro_read_data[0])
  );

  wdu_sram_32x46 u_mesh_row1 (
    .clk        (clk),
    .enable     (macro_write[1] || macro_read[1]),
    .write      (macro_write[1]),
    .address    (macro_write[1] ? point_column : read_column),
    .write_data (point_value),
    .read_data  (macro_read_data[1])
  );

  wdu_sram_32x46 u_mesh_row2 (
    .clk        (clk),
    .enable     (macro_write[2] || macro_read[2]),
    .write      (macro_write[2]),
    .address    (macro_write[2] ? point_column : read_column),
    .write_data (point_value),
    .read_data  (macro_read_data[2])
  );

  // Read selection
  always_ff @(posedge clk) begin
    data_slot_a <= read_slot_a;
    data_slot_b <= read_slot_b;
  end

  // Slots run 0 to 2, but the slot registers have no reset, so slot 3 reads
  // row 1 rather than past the array.
  assign read_data_a = (data_slot_a == 2'd2) ? macro_read_data[2] : macro_read_data[data_slot_a[0]];
  assign read_data_b = (data_slot_b == 2'd2) ? macro_read_data[2] : macro_read_data[data_slot_b[0]];

  // =========================================================================
  // Assertions
  // =========================================================================

  // Each check judges the cycle after the one in which it starts, so that a
  // gate-level run from a random start is not judged at the first edge,
  // before the registered reset has acted.
  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> (!(row_done && (rows_complete == 2'd3) && (retire_count == 2'd0))));

  a_write_read_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> ((macro_write & macro_read) == 3'b000));

endmodule
