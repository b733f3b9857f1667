// ===========================================================================
// wdu_slice_reset_x_tb.sv
// Unknown slice outputs after a four-cycle reset
// ===========================================================================

`timescale 1ns/1ps

module wdu_slice_reset_x_tb;
  import wdu_model_pkg::*;
  import wdu_reset_x_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  STRIP         = 1;
  localparam int  FRAME_ROWS    = 32;
  localparam int  RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES   = 200;
  localparam int  TRAFFIC_LIMIT = 60_000;
  localparam int  CONTROLS      = 8;
  localparam int  DATA          = 3;
  localparam int  CHECKS        = CONTROLS + DATA + 4;
  localparam real PERIOD        = 1.0;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic   clk   = 1'b0;
  longint cycle = 0;

  initial
    forever #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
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
  logic        sts_parity_error;
  logic        sts_range_error;
  logic        sts_row_done;
  logic        sts_frame_done;
  logic        sts_busy;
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
    .ctl_strip        (2'(STRIP)),
    .ctl_frame_rows   (12'(FRAME_ROWS)),
    .ctl_abort        (1'b0),
    .sts_parity_error (sts_parity_error),
    .sts_range_error  (sts_range_error),
    .sts_row_done     (sts_row_done),
    .sts_frame_done   (sts_frame_done),
    .sts_busy         (sts_busy),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  // The scan outputs carry the last flop of each chain once the chains are
  // stitched, and are defined only while scan_en is high, so they are left
  // out.
  assign control = {raw_ready, mesh_ready, pix_valid,
                    sts_parity_error, sts_range_error, sts_row_done,
                    sts_frame_done, sts_busy};

  initial begin
    control_name[0] = "sts_busy";
    control_name[1] = "sts_frame_done";
    control_name[2] = "sts_row_done";
    control_name[3] = "sts_range_error";
    control_name[4] = "sts_parity_error";
    control_name[5] = "pix_valid";
    control_name[6] = "mesh_ready";
    control_name[7] = "raw_ready";
  end

  // ==========================================================================
  // Data outputs
  // ==========================================================================
  // pix_rgb, pix_sof and pix_eol leave the output register, which has no
  // reset. They are defined only in a cycle in which pix_valid is high, so
  // they are checked in those cycles alone.
  logic [29:0] data_value [DATA];
  string       data_name  [DATA] = '{"pix_rgb", "pix_sof", "pix_eol"};

  assign data_value[0] = pix_rgb;
  assign data_value[1] = 30'(pix_sof);
  assign data_value[2] = 30'(pix_eol);

  // ==========================================================================
  // Checker
  // ==========================================================================
  // The slice is in reset from the edge after the one that first samples
  // rst_n low, so checks start at the falling edge after that second edge.
  // Reset reaches every clock gate's enable from the first edge, so the
  // gates are checked a cycle earlier.
  string  phase = "reset";
  bit     checking;
  bit     start_unknown;
  longint checked_cycles;
  int     unknown_cycles [CONTROLS];
  string  first_unknown  [CONTROLS];
  longint qualified_cycles;
  int     unknown_data_cycles [DATA];
  string  first_unknown_data  [DATA];

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if (pix_valid === 1'b1) begin
        qualified_cycles++;
        for (int d = 0; d < DATA; d++)
          if ($isunknown(data_value[d])) begin
            if (unknown_data_cycles[d] == 0) begin
              first_unknown_data[d] = $sformatf("%s is unknown with pix_valid high at cycle %0d (%s)",
                                                data_name[d], cycle, phase);
              $display("FOURSTATE FAIL %s", first_unknown_data[d]);
            end
            unknown_data_cycles[d]++;
          end
      end
      for (int b = CONTROLS - 1; b >= 0; b--) begin
        if ($isunknown(control[b])) begin
          if (unknown_cycles[b] == 0) begin
            first_unknown[b] = $sformatf("%s is %b at cycle %0d (%s)",
                                         control_name[b], control[b], cycle, phase);
            $display("FOURSTATE FAIL %s", first_unknown[b]);
          end
          unknown_cycles[b]++;
        end
      end
    end
  end

  // ---- Clock gates --------------------------------------------------------
  bind ICGx1_ASAP7_75t_R wdu_gate_x_check u_gate_x_check (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Inputs change at the falling edge, and transfers are seen at the rising
  // edge. Pixel ready is low one cycle in four.
  wdu_mesh mesh;
  longint  beats;
  longint  points;
  longint  pixels;
  int      rows_sent;
  int      frames_sent;
  bit      traffic_on;

  task automatic camera_frame();
    for (int row = 0; row < FRAME_ROWS; row++)
      for (int beat = strip_first_beat(STRIP); beat <= strip_last_beat(STRIP); beat++) begin
        @(negedge clk);
        raw_valid = 1'b1;
        raw_data  = raw_beat(1, 0, 0, row, beat);
        raw_sof   = (row == 0 && beat == strip_first_beat(STRIP));
        raw_eol   = (beat == strip_last_beat(STRIP));
        do
          @(posedge clk);
        while (raw_ready !== 1'b1);
        beats++;
      end
    @(negedge clk);
    raw_valid = 1'b0;
    raw_sof   = 1'b0;
    raw_eol   = 1'b0;
  endtask

  task automatic mesh_frame();
    for (int row = 0; row < mesh.mesh_rows(); row++)
      for (int column = 0; column <= STRIP_MESH_SPAN; column++) begin
        @(negedge clk);
        mesh_valid = 1'b1;
        mesh_data  = mesh.slice_point(STRIP, 0, row, column);
        do
          @(posedge clk);
        while (mesh_ready !== 1'b1);
        points++;
      end
    @(negedge clk);
    mesh_valid = 1'b0;
  endtask

  always @(negedge clk)
    if (traffic_on)
      pix_ready = (cycle % 4) != 3;

  always @(posedge clk) begin
    if (traffic_on) begin
      if (pix_valid === 1'b1 && pix_ready === 1'b1)
        pixels++;
      if (sts_row_done === 1'b1)
        rows_sent++;
      if (sts_frame_done === 1'b1)
        frames_sent++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  int failures;
  int known;

  initial begin
    rst_n       = 1'b1;
    raw_valid   = 1'b0;
    raw_data    = '0;
    raw_sof     = 1'b0;
    raw_eol     = 1'b0;
    raw_frame   = '0;
    mesh_valid  = 1'b0;
    mesh_data   = '0;
    pix_ready   = 1'b1;
    beats       = 0;
    points      = 0;
    pixels      = 0;
    rows_sent   = 0;
    frames_sent = 0;
    checked_cycles = 0;
    qualified_cycles = 0;
    foreach (unknown_cycles[b])
      unknown_cycles[b] = 0;
    foreach (unknown_data_cycles[d])
      unknown_data_cycles[d] = 0;
    mesh = new(FRAME_ROWS);
    mesh.identity(0, 0);

    // ---- Start state ------------------------------------------------------
    // A start state that is not unknown would hide every missing reset.
    #0.1;
    start_unknown = $isunknown(control);

    // ---- Reset ------------------------------------------------------------
    // rst_n falls before the first edge and is held for four periods, so
    // four edges sample it low.
    #0.1;
    rst_n = 1'b0;
    fork
      begin
        @(negedge clk);
        gate_checking = 1;
        @(negedge clk);
        checking = 1;
      end
      begin
        #(RESET_CYCLES * PERIOD);
        rst_n = 1'b1;
      end
    join

    // ---- Idle -------------------------------------------------------------
    @(posedge clk);
    phase = "idle";
    repeat (IDLE_CYCLES)
      @(posedge clk);

    // ---- One frame --------------------------------------------------------
    phase      = "traffic";
    traffic_on = 1;
    fork
      camera_frame();
      mesh_frame();
    join_none
    fork
      wait (frames_sent > 0);
      repeat (TRAFFIC_LIMIT)
        @(posedge clk);
    join_any
    disable fork;
    repeat (64)
      @(posedge clk);

    // ---- Result -----------------------------------------------------------
    checking      = 0;
    gate_checking = 0;
    failures      = 0;
    known         = 0;
    for (int b = CONTROLS - 1; b >= 0; b--)
      if (unknown_cycles[b] > 0) begin
        $display("FOURSTATE unknown %s on %0d of %0d cycles, first: %s",
                 control_name[b], unknown_cycles[b], checked_cycles, first_unknown[b]);
        failures++;
      end
      else
        known++;
    for (int d = 0; d < DATA; d++)
      if (qualified_cycles == 0) begin
        $display("FOURSTATE FAIL %s: pix_valid was never high on a checked cycle", data_name[d]);
        failures++;
      end
      else if (unknown_data_cycles[d] > 0) begin
        $display("FOURSTATE unknown %s on %0d of %0d cycles with pix_valid high, first: %s",
                 data_name[d], unknown_data_cycles[d], qualified_cycles, first_unknown_data[d]);
        failures++;
      end
    $display("FOURSTATE traffic: %0d beats, %0d points, %0d pixels, %0d rows, %0d frames",
             beats, points, pixels, rows_sent, frames_sent);
    $display("FOURSTATE clock gates: %0d enable samples, %0d unknown",
             gate_samples, unknown_gate_samples);
    if (gate_samples == 0) begin
      $display("FOURSTATE FAIL no clock gate enable was sampled");
      failures++;
    end
    if (unknown_gate_samples > 0) begin
      $display("FOURSTATE unknown clock gate enable on %0d samples, first: %s",
               unknown_gate_samples, first_unknown_gate);
      failures++;
    end
    if (!start_unknown) begin
      $display("FOURSTATE FAIL every control output is known before the first edge, so the flops did not start unknown");
      failures++;
    end
    if (frames_sent == 0) begin
      $display("FOURSTATE FAIL the frame did not finish in %0d cycles", TRAFFIC_LIMIT);
      failures++;
    end
    if (failures > 0)
      $fatal(1, "FOURSTATE FAIL wdu_slice: %0d of %0d checks failed, %0d of %0d control outputs unknown, %0d cycles checked",
             failures, CHECKS, CONTROLS - known, CONTROLS, checked_cycles);
    $display("FOURSTATE PASS wdu_slice: %0d control outputs and every clock gate enable known on %0d cycles from reset, and %0d data outputs on the %0d cycles with pix_valid high",
             CONTROLS, checked_cycles, DATA, qualified_cycles);
    $finish;
  end

endmodule
