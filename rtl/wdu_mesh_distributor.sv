// ===========================================================================
// wdu_mesh_distributor.sv
// Mesh point split and delivery to the slices
// ===========================================================================

module wdu_mesh_distributor
  import wdu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // ---- Mesh responses -----------------------------------------------------
  input  logic             mesh_valid,
  output logic             mesh_ready,
  input  logic [127:0]     mesh_data,

  // ---- Frame sequencer ----------------------------------------------------
  input  logic [1:0]       abort_starting,
  input  logic [1:0]       eye_abort,
  input  logic [1:0]       abort_event,
  output logic [1:0]       eye_stall,
  output logic [1:0]       eye_full,

  // ---- Slice mesh ports ---------------------------------------------------
  output logic [7:0]       point_valid,
  input  logic [7:0]       point_ready,
  output logic [7:0][59:0] point_data
);

  localparam int LOCAL_BITS = MESH_ADDR_BITS;

  logic [1:0][62:0]              response;
  logic [1:0]                    slot_pending;
  logic                          take;
  logic [62:0]                   slot;
  logic                          slot_valid;
  logic                          slot_eye;
  logic [FRAME_TAG_BITS-1:0]     slot_frame;
  logic [MESH_ROW_BITS-1:0]      slot_row;
  logic [6:0]                    slot_column;
  logic [3:0]                    slot_hit;
  logic [3:0][LOCAL_BITS-1:0]    slot_local;
  logic [7:0]                    slot_target;

  logic [7:0]                    pending;
  logic [7:0]                    lane_ready;
  logic                          fork_free;
  logic                          load;
  logic [FRAME_TAG_BITS-1:0]     fork_frame;
  logic [MESH_ROW_BITS-1:0]      fork_row;
  logic                          fork_row_zero;
  logic [3:0][LOCAL_BITS-1:0]    fork_local;
  logic [POINT_BITS-1:0]         fork_position;

  logic [1:0][FRAME_TAG_BITS-1:0] last_frame;
  logic [1:0][FRAME_TAG_BITS-1:0] abort_frame;
  logic [1:0][FRAME_TAG_BITS-1:0] abort_frame_next;
  logic [7:0]                    lane_valid;
  logic [7:0]                    lane_row_zero;
  logic [7:0]                    lane_discard;
  logic [7:0]                    lane_present;
  logic [7:0]                    lane_drop;
  logic [7:0]                    lane_taken;

  // ---- Response register --------------------------------------------------
  assign take = mesh_valid && mesh_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= '0;
      mesh_ready   <= 1'b0;
    end else if (take) begin
      slot_pending <= {mesh_data[127], mesh_data[63]};
      mesh_ready   <= !mesh_data[127] && !mesh_data[63];
    end else if (load) begin
      slot_pending <= {slot_pending[1] && slot_pending[0], 1'b0};
      mesh_ready   <= !(slot_pending[1] && slot_pending[0]);
    end else begin
      mesh_ready   <= slot_pending == '0;
    end
  end

  // The response is loaded whenever the register is free, so that the late
  // mesh_valid reaches only the slot flags and not the 126 data enables.
  always_ff @(posedge clk) begin
    if (mesh_ready) begin
      response <= {mesh_data[126:64], mesh_data[62:0]};
    end
  end

  // ---- Slot select --------------------------------------------------------
  assign slot        = slot_pending[0] ? response[0] : response[1];
  assign slot_valid  = |slot_pending;
  assign slot_eye    = slot[62];
  assign slot_frame  = slot[61:60];
  assign slot_row    = slot[59:53];
  assign slot_column = slot[52:46];

  for (genvar k = 0; k < 4; k++) begin : g_strip
    localparam int FIRST = (MESH_COLUMNS - 1) * k;
    localparam int LAST  = FIRST + MESH_COLUMNS - 1;

    if (FIRST == 0) begin : g_west
      assign slot_hit[k] = slot_column <= 7'(LAST);
    end else begin : g_inner
      assign slot_hit[k] = slot_column >= 7'(FIRST) && slot_column <= 7'(LAST);
    end

    assign slot_local[k] = LOCAL_BITS'(slot_column - 7'(FIRST));
  end

  assign slot_target = slot_eye ? {slot_hit, 4'b0} : {4'b0, slot_hit};

  // ---- Fork ---------------------------------------------------------------
  assign fork_free = &(~pending | lane_ready);
  assign load      = slot_valid && fork_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load) begin
      pending <= slot_target;
    end else begin
      pending <= pending & ~lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fork_frame    <= slot_frame;
      fork_row      <= slot_row;
      fork_row_zero <= slot_row == '0;
      fork_local    <= slot_local;
      fork_position <= slot[45:0];
    end
  end

  // ---- Frame delivered to each eye ----------------------------------------
  // The frame of the last row-0 point that a slice of the eye took. The
  // abort latches it, and the eye's lanes then drop every point up to the
  // first point of row 0 of another frame.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      abort_frame_next[e] = abort_event[e] ? last_frame[e] : abort_frame[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_frame  <= '0;
      abort_frame <= '0;
    end else begin
      abort_frame <= abort_frame_next;
      for (int n = 0; n < 8; n++) begin
        if (lane_taken[n] && lane_row_zero[n]) begin
          last_frame[n / 4] <= point_data[n][59:58];
        end
      end
    end
  end

  // ---- Stall report -------------------------------------------------------
  // Lanes that drop after an abort do not wait on their slices.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eye_stall <= '0;
      eye_full  <= '0;
    end else begin
      eye_stall[0] <= |(pending[3:0] & ~lane_ready[3:0] & ~lane_discard[3:0]);
      eye_stall[1] <= |(pending[7:4] & ~lane_ready[7:4] & ~lane_discard[7:4]);
      eye_full[0]  <= &(~point_ready[3:0]);
      eye_full[1]  <= &(~point_ready[7:4]);
    end
  end

  // ---- Lane stages --------------------------------------------------------
  // Each lane holds one point and takes a new one every other cycle at
  // most. Its valid to the slice is a register, cleared from the cycle in
  // which an abort starts to the cycle after it ends, so that no point is
  // handed to a slice that its abort then resets.
  for (genvar n = 0; n < 8; n++) begin : g_lane
    localparam int EYE = n / 4;

    logic                      push;
    logic                      resume;
    logic                      next_resume;
    logic                      next_discard;
    logic                      hold;
    logic [FRAME_TAG_BITS-1:0] next_frame;
    logic                      next_row_zero;

    assign push = pending[n] && lane_ready[n];

    assign resume        = lane_row_zero[n] && point_data[n][59:58] != abort_frame[EYE];
    assign lane_drop[n]  = lane_valid[n] && lane_discard[n] && !resume;
    assign lane_taken[n] = point_valid[n] && point_ready[n];
    assign point_valid[n] = lane_valid[n] && lane_present[n];

    assign next_frame    = push ? fork_frame : point_data[n][59:58];
    assign next_row_zero = push ? fork_row_zero : lane_row_zero[n];
    assign next_resume   = next_row_zero && next_frame != abort_frame_next[EYE];
    assign next_discard  = abort_event[EYE] || (lane_discard[n] && !(lane_valid[n] && resume));
    assign hold          = abort_starting[EYE] || eye_abort[EYE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[n]   <= 1'b0;
        lane_ready[n]   <= 1'b0;
        lane_discard[n] <= 1'b0;
        lane_present[n] <= 1'b0;
      end else begin
        lane_valid[n]   <= push || (lane_valid[n] && !lane_taken[n] && !lane_drop[n]);
        lane_ready[n]   <= !push && !(lane_valid[n] && !lane_taken[n] && !lane_drop[n]);
        lane_discard[n] <= next_discard;
        lane_present[n] <= !hold && !(next_discard && !next_resume);
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        point_data[n]    <= {fork_frame, fork_row, fork_local[n % 4], fork_position};
        lane_row_zero[n] <= fork_row_zero;
      end
    end
  end

endmodule
