// ===========================================================================
// wdu_top_reset_x_tb.sv
// Unknown top outputs after four-cycle resets
// ===========================================================================

`timescale 1ns/1ps

module wdu_top_reset_x_tb;
  import wdu_model_pkg::*;
  import wdu_reset_x_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int  STREAMS       = 8;
  localparam int  FRAME_ROWS    = 32;
  localparam int  RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES   = 200;
  localparam int  TRAFFIC_LIMIT = 100_000;
  localparam int  REG_TIMEOUT   = 400;
  localparam int  CONTROLS      = 3 + STREAMS + 1;
  localparam int  DATA          = 3 * STREAMS + 1;
  localparam int  CHECKS        = CONTROLS + DATA + 5;
  localparam real CORE_PERIOD   = 1.0;
  localparam real CONFIG_PERIOD = 10.0;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_FRAME_ROWS  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS      = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES_EYE0 = 16'h0010;
  localparam logic [15:0] ADDR_FRAMES_EYE1 = 16'h0014;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic   clk     = 1'b0;
  logic   cfg_clk = 1'b0;
  longint cycle   = 0;

  initial
    forever #(CORE_PERIOD / 2.0) clk = ~clk;

  // The configuration clock starts 3.37 ns late, so that its edges keep a
  // fractional phase to the core clock edges.
  initial begin
    #3.37;
    forever #(CONFIG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         rst_n;
  logic         cfg_rst_n;
  logic [1:0]   cam_valid;
  logic [1:0]   cam_ready;
  logic [47:0]  cam_data [2];
  logic [1:0]   cam_sof;
  logic [1:0]   cam_eol;
  logic [7:0]   pix_valid;
  logic [7:0]   pix_ready;
  logic [29:0]  pix_rgb [8];
  logic [7:0]   pix_sof;
  logic [7:0]   pix_eol;
  logic         mesh_valid;
  logic         mesh_ready;
  logic [127:0] mesh_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [17:0]  scan_out;

  wdu_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cam0_valid (cam_valid[0]),
    .cam0_ready (cam_ready[0]),
    .cam0_data  (cam_data[0]),
    .cam0_sof   (cam_sof[0]),
    .cam0_eol   (cam_eol[0]),
    .cam1_valid (cam_valid[1]),
    .cam1_ready (cam_ready[1]),
    .cam1_data  (cam_data[1]),
    .cam1_sof   (cam_sof[1]),
    .cam1_eol   (cam_eol[1]),
    .pix0_valid (pix_valid[0]),
    .pix0_ready (pix_ready[0]),
    .pix0_rgb   (pix_rgb[0]),
    .pix0_sof   (pix_sof[0]),
    .pix0_eol   (pix_eol[0]),
    .pix1_valid (pix_valid[1]),
    .pix1_ready (pix_ready[1]),
    .pix1_rgb   (pix_rgb[1]),
    .pix1_sof   (pix_sof[1]),
    .pix1_eol   (pix_eol[1]),
    .pix2_valid (pix_valid[2]),
    .pix2_ready (pix_ready[2]),
    .pix2_rgb   (pix_rgb[2]),
    .pix2_sof   (pix_sof[2]),
    .pix2_eol   (pix_eol[2]),
    .pix3_valid (pix_valid[3]),
    .pix3_ready (pix_ready[3]),
    .pix3_rgb   (pix_rgb[3]),
    .pix3_sof   (pix_sof[3]),
    .pix3_eol   (pix_eol[3]),
    .pix4_valid (pix_valid[4]),
    .pix4_ready (pix_ready[4]),
    .pix4_rgb   (pix_rgb[4]),
    .pix4_sof   (pix_sof[4]),
    .pix4_eol   (pix_eol[4]),
    .pix5_valid (pix_valid[5]),
    .pix5_ready (pix_ready[5]),
    .pix5_rgb   (pix_rgb[5]),
    .pix5_sof   (pix_sof[5]),
    .pix5_eol   (pix_eol[5]),
    .pix6_valid (pix_valid[6]),
    .pix6_ready (pix_ready[6]),
    .pix6_rgb   (pix_rgb[6]),
    .pix6_sof   (pix_sof[6]),
    .pix6_eol   (pix_eol[6]),
    .pix7_valid (pix_valid[7]),
    .pix7_ready (pix_ready[7]),
    .pix7_rgb   (pix_rgb[7]),
    .pix7_sof   (pix_sof[7]),
    .pix7_eol   (pix_eol[7]),
    .mesh_valid (mesh_valid),
    .mesh_ready (mesh_ready),
    .mesh_data  (mesh_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (18'd0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  // The scan outputs carry the last flop of each chain once the chains are
  // stitched, and are defined only while scan_en is high, so they are left
  // out.
  assign control = {cam_ready, mesh_ready, pix_valid, reg_ack};

  initial begin
    control_name[0] = "reg_ack";
    for (int k = 0; k < STREAMS; k++)
      control_name[1 + k] = $sformatf("pix%0d_valid", k);
    control_name[CONTROLS - 3] = "mesh_ready";
    control_name[CONTROLS - 2] = "cam0_ready";
    control_name[CONTROLS - 1] = "cam1_ready";
  end

  // ==========================================================================
  // Data outputs
  // ==========================================================================
  // pixK_rgb, pixK_sof and pixK_eol leave the payload register of the
  // elastic stage, and reg_rdata the read-data register of the register
  // port. They are defined only in a cycle in which pixK_valid or reg_ack is
  // high, so they are checked in those cycles alone. Data output 3K + n
  // belongs to stream K, and the last one is reg_rdata.
  localparam int REGISTER = STREAMS;

  string data_name      [DATA];
  string qualifier_name [STREAMS + 1];

  initial begin
    for (int k = 0; k < STREAMS; k++) begin
      data_name[3 * k]     = $sformatf("pix%0d_rgb", k);
      data_name[3 * k + 1] = $sformatf("pix%0d_sof", k);
      data_name[3 * k + 2] = $sformatf("pix%0d_eol", k);
      qualifier_name[k]    = $sformatf("pix%0d_valid", k);
    end
    data_name[DATA - 1]      = "reg_rdata";
    qualifier_name[REGISTER] = "reg_ack";
  end

  // ==========================================================================
  // Checker
  // ==========================================================================
  // Every control port is gated by its reset pin as asserted, and the
  // slices see the reset from the first edge, so checks start at the first
  // falling core clock edge.
  string  phase = "both resets";
  bit     checking;
  bit     start_unknown;
  longint checked_cycles;
  int     unknown_cycles [CONTROLS];
  string  first_unknown  [CONTROLS];
  longint qualified_cycles    [STREAMS + 1];
  int     unknown_data_cycles [DATA];
  string  first_unknown_data  [DATA];

  task automatic check_data(int d, int qualifier, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown_data_cycles[d] == 0) begin
        first_unknown_data[d] = $sformatf("%s is unknown with %s high at cycle %0d (%s)",
                                          data_name[d], qualifier_name[qualifier], cycle, phase);
        $display("FOURSTATE FAIL %s", first_unknown_data[d]);
      end
      unknown_data_cycles[d]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int k = 0; k < STREAMS; k++)
        if (pix_valid[k] === 1'b1) begin
          qualified_cycles[k]++;
          check_data(3 * k,     k, 32'(pix_rgb[k]));
          check_data(3 * k + 1, k, 32'(pix_sof[k]));
          check_data(3 * k + 2, k, 32'(pix_eol[k]));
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

  // reg_rdata changes with reg_ack at the rising cfg_clk edge, so it is
  // checked at the falling one.
  always @(negedge cfg_clk)
    if (checking && reg_ack === 1'b1) begin
      qualified_cycles[REGISTER]++;
      check_data(DATA - 1, REGISTER, reg_rdata);
    end

  // ---- Clock gates --------------------------------------------------------
  bind ICGx1_ASAP7_75t_R wdu_gate_x_check u_gate_x_check (
    .clk         (CLK),
    .enable      (ENA),
    .test_enable (SE)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  int reg_failures;

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * REG_TIMEOUT) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      $display("FOURSTATE FAIL register access to %h did not complete in %0d cfg_clk cycles",
               address, 2 * REG_TIMEOUT);
      reg_failures++;
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================
  // Inputs change at the falling edge, and transfers are seen at the rising
  // edge. Each camera sends one frame and the mesh stream both eyes' points
  // of it. Pixel ready is low one cycle in four.
  wdu_mesh mesh [2];
  longint  beats [2];
  longint  slots;
  longint  pixels;
  int      rows_sent [STREAMS];
  bit      traffic_on;

  task automatic camera_frame(int eye);
    for (int row = 0; row < FRAME_ROWS; row++)
      for (int beat = 0; beat < CAMERA_BEATS; beat++) begin
        @(negedge clk);
        cam_valid[eye] = 1'b1;
        cam_data[eye]  = raw_beat(1, eye, 0, row, beat);
        cam_sof[eye]   = (row == 0 && beat == 0);
        cam_eol[eye]   = (beat == CAMERA_BEATS - 1);
        do
          @(posedge clk);
        while (cam_ready[eye] !== 1'b1);
        beats[eye]++;
      end
    @(negedge clk);
    cam_valid[eye] = 1'b0;
    cam_sof[eye]   = 1'b0;
    cam_eol[eye]   = 1'b0;
  endtask

  task automatic mesh_frame();
    logic [63:0] row_slots [$];
    for (int row = 0; row < mesh[0].mesh_rows(); row++) begin
      row_slots.delete();
      for (int eye = 0; eye < 2; eye++)
        for (int column = 0; column < EYE_MESH_COLUMNS; column++)
          row_slots.push_back(mesh[eye].top_slot(eye, 0, row, column));
      while (row_slots.size() > 0) begin
        @(negedge clk);
        mesh_valid        = 1'b1;
        mesh_data         = '0;
        mesh_data[63:0]   = row_slots.pop_front();
        if (row_slots.size() > 0)
          mesh_data[127:64] = row_slots.pop_front();
        do
          @(posedge clk);
        while (mesh_ready !== 1'b1);
        slots += (mesh_data[127] === 1'b1) ? 2 : 1;
      end
    end
    @(negedge clk);
    mesh_valid = 1'b0;
  endtask

  always @(negedge clk)
    if (traffic_on)
      pix_ready = ((cycle % 4) != 3) ? '1 : '0;

  always @(posedge clk) begin
    if (traffic_on)
      for (int k = 0; k < STREAMS; k++)
        if (pix_valid[k] === 1'b1 && pix_ready[k] === 1'b1) begin
          pixels++;
          if (pix_eol[k] === 1'b1)
            rows_sent[k]++;
        end
  end

  function automatic bit frame_finished();
    foreach (rows_sent[k])
      if (rows_sent[k] < FRAME_ROWS)
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  int     failures;
  int     known;
  int     fewest_rows;
  int     qualifier;
  longint valid_cycles;

  initial begin
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    cam_valid    = '0;
    cam_data[0]  = '0;
    cam_data[1]  = '0;
    cam_sof      = '0;
    cam_eol      = '0;
    pix_ready    = '1;
    mesh_valid   = 1'b0;
    mesh_data    = '0;
    reg_req      = 1'b0;
    reg_we       = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    beats        = '{0, 0};
    slots        = 0;
    pixels       = 0;
    reg_failures = 0;
    checked_cycles = 0;
    foreach (rows_sent[k])
      rows_sent[k] = 0;
    foreach (unknown_cycles[b])
      unknown_cycles[b] = 0;
    foreach (qualified_cycles[q])
      qualified_cycles[q] = 0;
    foreach (unknown_data_cycles[d])
      unknown_data_cycles[d] = 0;
    for (int eye = 0; eye < 2; eye++) begin
      mesh[eye] = new(FRAME_ROWS);
      mesh[eye].identity(0, 0);
    end

    // ---- Start state ------------------------------------------------------
    // A start state that is not unknown would hide every missing reset.
    #0.1;
    start_unknown = $isunknown(control);

    // ---- Resets -----------------------------------------------------------
    // Both resets fall before the first edge of either clock and are held
    // for four periods of their own clocks.
    #0.1;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        @(negedge clk);
        checking      = 1;
        gate_checking = 1;
      end
      begin
        #(RESET_CYCLES * CORE_PERIOD);
        rst_n = 1'b1;
        phase = "cfg_rst_n alone";
      end
      begin
        #(RESET_CYCLES * CONFIG_PERIOD);
        cfg_rst_n = 1'b1;
      end
    join

    // ---- Idle -------------------------------------------------------------
    phase = "idle";
    repeat (IDLE_CYCLES)
      @(posedge clk);

    // ---- Registers and one frame ------------------------------------------
    phase = "traffic";
    reg_access(1'b1, ADDR_FRAME_ROWS, FRAME_ROWS);
    reg_access(1'b0, ADDR_ID, '0);
    traffic_on = 1;
    fork
      camera_frame(0);
      camera_frame(1);
      mesh_frame();
    join_none
    fork
      wait (frame_finished());
      repeat (TRAFFIC_LIMIT)
        @(posedge clk);
    join_any
    disable fork;
    reg_access(1'b0, ADDR_STATUS, '0);
    reg_access(1'b0, ADDR_FRAMES_EYE0, '0);
    reg_access(1'b0, ADDR_FRAMES_EYE1, '0);
    repeat (64)
      @(posedge clk);

    // ---- Result -----------------------------------------------------------
    checking      = 0;
    gate_checking = 0;
    failures      = (reg_failures > 0);
    known         = 0;
    for (int b = CONTROLS - 1; b >= 0; b--)
      if (unknown_cycles[b] > 0) begin
        $display("FOURSTATE unknown %s on %0d of %0d cycles, first: %s",
                 control_name[b], unknown_cycles[b], checked_cycles, first_unknown[b]);
        failures++;
      end
      else
        known++;
    for (int d = 0; d < DATA; d++) begin
      qualifier = (d == DATA - 1) ? REGISTER : d / 3;
      if (qualified_cycles[qualifier] == 0) begin
        $display("FOURSTATE FAIL %s: %s was never high on a checked cycle",
                 data_name[d], qualifier_name[qualifier]);
        failures++;
      end
      else if (unknown_data_cycles[d] > 0) begin
        $display("FOURSTATE unknown %s on %0d of %0d cycles with %s high, first: %s",
                 data_name[d], unknown_data_cycles[d], qualified_cycles[qualifier],
                 qualifier_name[qualifier], first_unknown_data[d]);
        failures++;
      end
    end
    fewest_rows = rows_sent[0];
    foreach (rows_sent[k])
      fewest_rows = minimum(fewest_rows, rows_sent[k]);
    $display("FOURSTATE traffic: %0d and %0d camera beats, %0d mesh points, %0d pixels, fewest rows %0d of a stream",
             beats[0], beats[1], slots, pixels, fewest_rows);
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
    if (!frame_finished()) begin
      $display("FOURSTATE FAIL the frame did not finish on every stream in %0d cycles", TRAFFIC_LIMIT);
      failures++;
    end
    if (failures > 0)
      $fatal(1, "FOURSTATE FAIL wdu_top: %0d of %0d checks failed, %0d of %0d control outputs unknown, %0d cycles checked",
             failures, CHECKS, CONTROLS - known, CONTROLS, checked_cycles);
    valid_cycles = 0;
    for (int k = 0; k < STREAMS; k++)
      valid_cycles += qualified_cycles[k];
    $display("FOURSTATE PASS wdu_top: %0d control outputs and every clock gate enable known on %0d cycles from reset, and %0d data outputs on the %0d stream cycles with valid high and the %0d cfg_clk cycles with reg_ack high",
             CONTROLS, checked_cycles, DATA, valid_cycles, qualified_cycles[REGISTER]);
    $finish;
  end

endmodule
