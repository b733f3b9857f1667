// ===========================================================================
// wdu_mesh_interp.sv
// Mesh interpolation, row bounds and source positions
// ===========================================================================

module wdu_mesh_interp
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0]                strip,
  input  logic [FRAME_ROW_BITS-1:0] frame_rows,

  // ---- Frame control ------------------------------------------------------
  input  logic                      frame_start,
  output logic                      active,
  output logic                      busy,

  // ---- Mesh store ---------------------------------------------------------
  input  logic [1:0]                rows_complete,
  input  logic [1:0]                head_slot,
  output logic                      retire_one,
  output logic                      retire_two,
  output logic                      read_enable,
  output logic [MESH_ADDR_BITS-1:0] read_column,
  output logic [1:0]                read_slot_a,
  output logic [1:0]                read_slot_b,
  input  logic [POINT_BITS-1:0]     read_data_a,
  input  logic [POINT_BITS-1:0]     read_data_b,

  // ---- Positions to the raw ring ------------------------------------------
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [COORD_BITS-1:0]     req_x,
  output logic [COORD_BITS-1:0]     req_y,
  output logic                      req_row_first,
  output logic                      req_row_last,
  output logic                      req_frame_first,
  output logic                      req_frame_last,
  output logic                      req_range_error,
  output logic [FRAME_ROW_BITS-1:0] req_cap,
  output logic [FRAME_ROW_BITS-1:0] req_wait_row
);

  localparam int COLUMN_BITS = COORD_BITS + 5;
  localparam int DELTA_BITS  = COORD_BITS + 6;
  localparam int SUM_BITS    = COORD_BITS + 10;
  localparam int BOUND_BITS  = COLUMN_BITS - 15;

  typedef logic signed [COLUMN_BITS-1:0] column_t;
  typedef logic signed [DELTA_BITS-1:0]  delta_t;
  typedef logic signed [SUM_BITS-1:0]    sum_t;

  function automatic logic [1:0] slot_add(input logic [1:0] slot, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, slot} + {1'b0, step};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // =========================================================================
  // Frame constants
  // =========================================================================

  logic [FRAME_ROW_BITS-1:0] row_last;
  logic [FRAME_ROW_BITS-1:0] row_oldest_limit;
  logic [11:0]               column_min;
  logic [11:0]               column_max;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      row_last         <= frame_rows - 12'd1;
      row_oldest_limit <= frame_rows - 12'd4;
    end
  end

  always_comb begin
    case (strip)
      2'd0:    column_min = 12'd0;
      2'd1:    column_min = 12'd898;
      2'd2:    column_min = 12'd1858;
      default: column_min = 12'd2818;
    endcase
    case (strip)
      2'd0:    column_max = 12'd1020;
      2'd1:    column_max = 12'd1980;
      2'd2:    column_max = 12'd2940;
      default: column_max = 12'd3839;
    endcase
  end

  // =========================================================================
  // Bound pass control
  // =========================================================================

  logic [FRAME_ROW_BITS-1:0] bound_row;
  logic                      bound_want;
  logic [1:0]                bound_delay;
  logic                      bound_issue;
  logic [MESH_ADDR_BITS-1:0] bound_column;
  logic [1:0]                bound_slot_a;
  logic [1:0]                bound_slot_b;
  logic                      bound_ready;
  logic                      bound_offset;
  logic                      bound_start;

  // While the head is still the mesh row before bound_row's band, a pass
  // reads the two rows after the head.
  assign bound_start  = bound_want && (bound_delay == 2'd0)
                        && (rows_complete >= (2'd2 + {1'b0, bound_offset}));

  // =========================================================================
  // Read requests
  // =========================================================================

  logic                      fetch_want;
  logic [MESH_ADDR_BITS-1:0] fetch_column;
  logic [1:0]                row_slot_a;
  logic [1:0]                row_slot_b;
  logic [4:0]                row_fraction;
  logic                      emit_read;
  logic                      bound_read;

  assign emit_read  = fetch_want;
  assign bound_read = !fetch_want && bound_issue;

  logic       read_bound;
  logic       read_first;
  logic       read_second;
  logic       read_final;
  logic [4:0] read_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= emit_read || bound_read;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_read) begin
      read_column   <= fetch_column;
      read_slot_a   <= row_slot_a;
      read_slot_b   <= row_slot_b;
      read_fraction <= row_fraction;
    end else begin
      read_column   <= bound_column;
      read_slot_a   <= bound_slot_a;
      read_slot_b   <= bound_slot_b;
      read_fraction <= bound_row[4:0];
    end
    read_bound  <= !emit_read;
    read_first  <= bound_column == 5'd0;
    read_second <= bound_column == 5'd1;
    read_final  <= bound_column == 5'd30;
  end

  // =========================================================================
  // Column interpolation pipeline
  // =========================================================================

  // Macro read cycle
  logic       fetch_valid;
  logic [3:0] fetch_kind;
  logic [4:0] fetch_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_kind     <= {read_final, read_second, read_first, read_bound};
    fetch_fraction <= read_fraction;
  end

  // Data stage
  logic                         data_valid;
  logic [3:0]                   data_kind;
  logic [4:0]                   data_fraction;
  logic signed [COORD_BITS-1:0] data_xa;
  logic signed [COORD_BITS-1:0] data_ya;
  logic signed [COORD_BITS-1:0] data_xb;
  logic signed [COORD_BITS-1:0] data_yb;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_kind     <= fetch_kind;
    data_fraction <= fetch_fraction;
    data_xa       <= read_data_a[45:23];
    data_ya       <= read_data_a[22:0];
    data_xb       <= read_data_b[45:23];
    data_yb       <= read_data_b[22:0];
  end

  // Difference stage
  logic                              step_valid;
  logic [3:0]                        step_kind;
  logic [4:0]                        step_fraction;
  logic signed [COORD_BITS-1:0]      step_xa;
  logic signed [COORD_BITS-1:0]      step_ya;
  logic signed [COORD_BITS:0]        step_dx;
  logic signed [COORD_BITS:0]        step_dy;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_kind     <= data_kind;
    step_fraction <= data_fraction;
    step_xa       <= data_xa;
    step_ya       <= data_ya;
    step_dx       <= (COORD_BITS+1)'(data_xb) - (COORD_BITS+1)'(data_xa);
    step_dy       <= (COORD_BITS+1)'(data_yb) - (COORD_BITS+1)'(data_ya);
  end

  // Column stage
  logic       column_valid;
  logic [3:0] column_kind;
  column_t    column_x;
  column_t    column_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_kind <= step_kind;
    column_x    <= (column_t'(step_xa) <<< 5) + column_t'(step_dx) * $signed({1'b0, step_fraction});
    column_y    <= (column_t'(step_ya) <<< 5) + column_t'(step_dy) * $signed({1'b0, step_fraction});
  end

  logic column_bound;
  logic column_first;
  logic column_second;
  logic column_final;

  assign column_bound  = column_valid && column_kind[0];
  assign column_first  = column_kind[1];
  assign column_second = column_kind[2];
  assign column_final  = column_kind[3];

  // =========================================================================
  // Row bounds
  // =========================================================================

  column_t                   bound_min;
  column_t                   bound_max;
  column_t                   start_x;
  column_t                   start_y;
  column_t                   second_x;
  column_t                   second_y;
  delta_t                    start_dx;
  delta_t                    start_dy;
  logic [2:0]                finish_step;
  logic signed [BOUND_BITS:0] low_row;
  logic signed [BOUND_BITS:0] high_row;
  logic [FRAME_ROW_BITS-1:0] oldest_row;
  logic [FRAME_ROW_BITS-1:0] high_limit;
  logic [FRAME_ROW_BITS-1:0] bound_cap;
  logic [FRAME_ROW_BITS-1:0] bound_wait;

  always_ff @(posedge clk) begin
    if (column_bound) begin
      if (column_first) begin
        bound_min <= column_y;
        bound_max <= column_y;
        start_x   <= column_x;
        start_y   <= column_y;
      end else begin
        if (column_y < bound_min) begin
          bound_min <= column_y;
        end
        if (column_y > bound_max) begin
          bound_max <= column_y;
        end
      end
      if (column_second) begin
        second_x <= column_x;
        second_y <= column_y;
        start_dx <= delta_t'(column_x) - delta_t'(start_x);
        start_dy <= delta_t'(column_y) - delta_t'(start_y);
      end
    end
  end

  // Bound arithmetic
  // oldest = max(0, min(lo - 2, H - 4)) and wait = min(max(hi, 0) + 3, H - 1, cap).
  // A row whose positions lie above the image is clamped to row 0, whose
  // window still reaches row 3.
  always_ff @(posedge clk) begin
    low_row  <= (BOUND_BITS+1)'(bound_min >>> 15) - (BOUND_BITS+1)'(2);
    high_row <= (BOUND_BITS+1)'(bound_max >>> 15) + (BOUND_BITS+1)'(3);

    if (low_row < 0) begin
      oldest_row <= '0;
    end else if (low_row > $signed({2'b00, row_oldest_limit})) begin
      oldest_row <= row_oldest_limit;
    end else begin
      oldest_row <= FRAME_ROW_BITS'(low_row);
    end

    if (high_row < 3) begin
      high_limit <= FRAME_ROW_BITS'(3);
    end else if (high_row > $signed({2'b00, row_last})) begin
      high_limit <= row_last;
    end else begin
      high_limit <= FRAME_ROW_BITS'(high_row);
    end

    bound_cap  <= oldest_row + 12'd15;
    bound_wait <= (high_limit < (oldest_row + 12'd15)) ? high_limit : (oldest_row + 12'd15);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_step <= '0;
    end else begin
      finish_step <= {finish_step[1:0], column_bound && column_final};
    end
  end

  // =========================================================================
  // Position generator
  // =========================================================================

  // Along a row, SX grows by CX(i + 1) - CX(i) at every pixel of segment i,
  // also across segment borders. The step of the next segment is fetched at
  // the start of the current one, so a segment of 32 pixels hides the read.

  logic                      row_valid;
  logic [9:0]                row_column;
  logic [FRAME_ROW_BITS-1:0] row_index;
  sum_t                      position_x;
  sum_t                      position_y;
  delta_t                    step_x;
  delta_t                    step_y;
  delta_t                    next_step_x;
  delta_t                    next_step_y;
  logic                      next_step_valid;
  column_t                   fetched_x;
  column_t                   fetched_y;
  logic [FRAME_ROW_BITS-1:0] row_cap;
  logic [FRAME_ROW_BITS-1:0] row_wait;

  logic load;
  logic row_end;
  logic frame_end;
  logic take;
  logic segment_end;

  assign segment_end = row_column[4:0] == 5'd31;
  assign load        = row_valid && (!req_valid || req_ready)
                       && (!segment_end || next_step_valid || (row_column == 10'd959));
  assign row_end     = load && (row_column == 10'd959);
  assign frame_end   = row_end && (row_index == row_last);
  assign take        = bound_ready && (!row_valid || row_end);

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b1;
    end else if (frame_end) begin
      active <= 1'b0;
    end
  end

  // Bound pass sequencing
  // A pass starts two cycles after its row is due, so that a retirement at
  // the end of the previous row has reached the store's head and row count.
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_row    <= '0;
      bound_want   <= 1'b0;
      bound_delay  <= '0;
      bound_issue  <= 1'b0;
      bound_column <= '0;
      bound_ready  <= 1'b0;
    end else begin
      if (frame_start) begin
        bound_row   <= '0;
        bound_want  <= 1'b1;
        bound_delay <= 2'd2;
      end else if (take) begin
        if (bound_row != row_last) begin
          bound_row   <= bound_row + 1'b1;
          bound_want  <= 1'b1;
          bound_delay <= 2'd2;
        end
      end else if (bound_start) begin
        bound_want  <= 1'b0;
      end else if (bound_delay != 2'd0) begin
        bound_delay <= bound_delay - 1'b1;
      end

      if (bound_start) begin
        bound_issue  <= 1'b1;
        bound_column <= '0;
      end else if (bound_read) begin
        bound_column <= bound_column + 1'b1;
        if (bound_column == 5'd30) begin
          bound_issue <= 1'b0;
        end
      end

      if (take) begin
        bound_ready <= 1'b0;
      end else if (finish_step[2]) begin
        bound_ready <= 1'b1;
      end
    end
  end

  // Head offset
  // Set when the last row of a band other than the frame's last is taken,
  // and cleared by that row's retirement at the edge that moves the head, so
  // that a pass that waits past it for a late mesh row reads from the new head.
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_offset <= 1'b0;
    end else if (retire_one) begin
      bound_offset <= 1'b0;
    end else if (take && (bound_row[4:0] == 5'd31) && (bound_row != row_last)) begin
      bound_offset <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bound_start) begin
      bound_slot_a <= slot_add(head_slot, {1'b0, bound_offset});
      bound_slot_b <= slot_add(head_slot, {1'b0, bound_offset} + 2'd1);
    end
  end

  // Row state
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid       <= 1'b0;
      next_step_valid <= 1'b0;
      fetch_want      <= 1'b0;
    end else begin
      if (take) begin
        row_valid <= 1'b1;
      end else if (row_end) begin
        row_valid <= 1'b0;
      end

      if (take || (load && segment_end)) begin
        next_step_valid <= 1'b0;
      end else if (column_valid && !column_kind[0]) begin
        next_step_valid <= 1'b1;
      end

      if (take) begin
        fetch_want <= 1'b1;
      end else if (load && segment_end && (row_column[9:5] < 5'd28)) begin
        fetch_want <= 1'b1;
      end else if (emit_read) begin
        fetch_want <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      row_column   <= '0;
      row_index    <= bound_row;
      row_fraction <= bound_row[4:0];
      row_slot_a   <= bound_slot_a;
      row_slot_b   <= bound_slot_b;
      row_cap      <= bound_cap;
      row_wait     <= bound_wait;
      position_x   <= sum_t'(start_x) <<< 5;
      position_y   <= sum_t'(start_y) <<< 5;
      step_x       <= start_dx;
      step_y       <= start_dy;
      fetched_x    <= second_x;
      fetched_y    <= second_y;
      fetch_column <= 5'd2;
    end else begin
      if (load) begin
        row_column <= row_column + 1'b1;
        position_x <= position_x + sum_t'(step_x);
        position_y <= position_y + sum_t'(step_y);
        if (segment_end) begin
          step_x       <= next_step_x;
          step_y       <= next_step_y;
          fetch_column <= row_column[9:5] + 5'd3;
        end
      end
      if (column_valid && !column_kind[0]) begin
        next_step_x <= delta_t'(column_x) - delta_t'(fetched_x);
        next_step_y <= delta_t'(column_y) - delta_t'(fetched_y);
        fetched_x   <= column_x;
        fetched_y   <= column_y;
      end
    end
  end

  // Retirement
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_one <= 1'b0;
      retire_two <= 1'b0;
    end else begin
      retire_one <= row_end && !frame_end && (row_fraction == 5'd31);
      retire_two <= frame_end;
    end
  end

  // =========================================================================
  // Clamp and position register
  // =========================================================================

  logic signed [12:0]        whole_x;
  logic signed [12:0]        whole_y;
  logic [COORD_BITS-1:0]     clamped_x;
  logic [COORD_BITS-1:0]     clamped_y;
  logic                      clamped;

  assign whole_x = position_x[SUM_BITS-1:20];
  assign whole_y = position_y[SUM_BITS-1:20];

  always_comb begin
    clamped = 1'b0;
    if (whole_x < $signed({1'b0, column_min})) begin
      clamped_x = {1'b0, column_min, 10'h000};
      clamped   = 1'b1;
    end else if (whole_x > $signed({1'b0, column_max})) begin
      clamped_x = {1'b0, column_max, 10'h3FF};
      clamped   = 1'b1;
    end else begin
      clamped_x = position_x[SUM_BITS-1:10];
    end
    if (whole_y < 0) begin
      clamped_y = '0;
      clamped   = 1'b1;
    end else if (whole_y > $signed({1'b0, row_last})) begin
      clamped_y = {1'b0, row_last, 10'h3FF};
      clamped   = 1'b1;
    end else begin
      clamped_y = position_y[SUM_BITS-1:10];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_x           <= clamped_x;
      req_y           <= clamped_y;
      req_range_error <= clamped;
      req_row_first   <= row_column == 10'd0;
      req_row_last    <= row_column == 10'd959;
      req_frame_first <= (row_column == 10'd0) && (row_index == '0);
      req_frame_last  <= frame_end;
      req_cap         <= row_cap;
      req_wait_row    <= row_wait;
    end
  end

  // =========================================================================
  // Gate enable
  // =========================================================================

  assign busy = active || req_valid || retire_one || retire_two || read_enable
                || fetch_valid || data_valid || step_valid || column_valid;

  // =========================================================================
  // Assertions
  // =========================================================================

  // Each check judges the cycle after the one in which it starts, so that a
  // gate-level run from a random start is not judged at the first edge,
  // before the registered reset has acted.
  a_step_in_time : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> (!(column_valid && !column_kind[0] && load && segment_end)));

  a_bound_consumed : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    1'b1 |=> (!(finish_step[2] && bound_ready)));

endmodule
