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
  input  logic [1:0]       abort_event,
  output logic [1:0]       eye_stall,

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
  logic                          slot_resume;
  logic                          slot_drop;
  logic [6:0]                    slot_column;
  logic [3:0]                    slot_hit;
  logic [3:0][LOCAL_BITS-1:0]    slot_local;
  logic [7:0]                    slot_target;

  logic [1:0]                    discard;
  logic [1:0][FRAME_TAG_BITS-1:0] last_frame;
  logic [7:0]                    pending;
  logic [7:0]                    live;
  logic [7:0]                    lane_ready;
  logic                          fork_free;
  logic                          load;
  logic [FRAME_TAG_BITS-1:0]     fork_frame;
  logic [MESH_ROW_BITS-1:0]      fork_row;
  logic [3:0][LOCAL_BITS-1:0]    fork_local;
  logic [POINT_BITS-1:0]         fork_position;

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

  // ---- Discard after an abort ---------------------------------------------
  // After an abort the rest of the eye's mesh frame is dropped, up to the
  // first point of row 0 with another frame tag. Delivery never resumes in
  // the middle of a row, and a mesh frame sent ahead of the camera's
  // restart still reaches the slices.
  assign slot_resume = discard[slot_eye] && slot_row == '0
                    && slot_frame != last_frame[slot_eye];
  assign slot_drop   = discard[slot_eye] && !slot_resume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard    <= '0;
      last_frame <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (abort_event[e]) begin
          discard[e] <= 1'b1;
        end else if (load && slot_eye == 1'(e) && slot_resume) begin
          discard[e] <= 1'b0;
        end
        if (load && slot_eye == 1'(e) && !slot_drop) begin
          last_frame[e] <= slot_frame;
        end
      end
    end
  end

  assign slot_target = slot_drop ? 8'b0
                     : slot_eye  ? {slot_hit, 4'b0}
                     :             {4'b0, slot_hit};

  // ---- Fork ---------------------------------------------------------------
  // A point of an eye under abort is dropped from the fork at once, so that
  // the stream moves on to the other eye's points.
  assign live      = pending & ~{{4{discard[1]}}, {4{discard[0]}}};
  assign fork_free = &(~live | lane_ready);
  assign load      = slot_valid && fork_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (load) begin
      pending <= slot_target;
    end else begin
      pending <= live & ~lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fork_frame    <= slot_frame;
      fork_row      <= slot_row;
      fork_local    <= slot_local;
      fork_position <= slot[45:0];
    end
  end

  // ---- Stall report -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eye_stall <= '0;
    end else begin
      eye_stall[0] <= |(live[3:0] & ~lane_ready[3:0]);
      eye_stall[1] <= |(live[7:4] & ~lane_ready[7:4]);
    end
  end

  // ---- Lane stages --------------------------------------------------------
  for (genvar n = 0; n < 8; n++) begin : g_lane
    wdu_top_elastic #(
      .WIDTH   (60),
      .ENTRIES (1)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (live[n]),
      .in_ready  (lane_ready[n]),
      .in_data   ({fork_frame, fork_row, fork_local[n % 4], fork_position}),
      .out_valid (point_valid[n]),
      .out_ready (point_ready[n]),
      .out_data  (point_data[n])
    );
  end

endmodule
