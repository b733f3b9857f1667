--- a/tb/wdu_top_tb.sv
+++ b/tb/wdu_top_tb.sv
@@ -28,7 +28,7 @@
   localparam logic [15:0] ADDR_FRAMES_EYE1 = 16'h0014;
   localparam logic [15:0] ADDR_CYCLES      = 16'h0020;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5744_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h5744_0101;
   localparam logic [31:0] FRAME_ROWS_RESET = 32'd3840;
   localparam logic [31:0] WATCHDOG_RESET   = 32'h0010_0000;
 
@@ -1885,6 +1885,215 @@
   endtask
 
   // ==========================================================================
+  // Test: frame height lock
+  // ==========================================================================
+  // The raw distributor forwards a frame start a few cycles after the camera
+  // port takes it. The wait keeps a write clear of that window, where its
+  // outcome is free.
+  task automatic wait_camera_start(int eye);
+    wait (cam_started[eye] > 0);
+    repeat (32)
+      @(posedge clk);
+  endtask
+
+  // Camera 1 starts 3000 cycles after camera 0, so that one write falls
+  // while only eye 0 has started.
+  task automatic test_lock();
+    logic [31:0] watchdog;
+    power_up();
+    cycle_limit = cycle + 100_000;
+
+    // ---- Before the first frame start --------------------------------------
+    reg_expect(ADDR_ID, ID_VALUE, "layout revision");
+    reg_expect(ADDR_FRAME_ROWS, FRAME_ROWS_RESET, "reset value");
+    reg_write(ADDR_FRAME_ROWS, 64);
+    reg_expect(ADDR_FRAME_ROWS, 64, "written before the first frame start");
+    configure(32, WATCHDOG_RESET);
+    mesh_table[0][0] = identity_mesh(0, 0);
+    mesh_table[0][1] = identity_mesh(257, 129);
+
+    cam_started  = '{0, 0};
+    cam_done     = '{0, 0};
+    mesh_started = 0;
+    fork
+      camera_run(0, 1);
+      mesh_run(0, 1);
+      begin
+        wait (cam_started[0] > 0);
+        repeat (3000)
+          @(posedge clk);
+        camera_run(1, 1);
+      end
+    join_none
+    #0;
+
+    // ---- Camera 0 alone ----------------------------------------------------
+    wait_camera_start(0);
+    reg_write(ADDR_FRAME_ROWS, 96);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written while only camera 0 had started");
+    if (cam_started[1] != 0)
+      fail("camera 1 started before the write was read back (test not run as planned)");
+
+    // ---- Both cameras ------------------------------------------------------
+    wait_camera_start(1);
+    reg_write(ADDR_FRAME_ROWS, FRAME_ROWS_RESET);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written after both cameras started");
+    watchdog = 32'h0008_0000;
+    reg_write(ADDR_WATCHDOG, watchdog);
+    reg_expect(ADDR_WATCHDOG, watchdog, "written while FRAME_ROWS is locked");
+
+    // ---- Frame at the height in use ----------------------------------------
+    for (int e = 0; e < 2; e++)
+      wait_eye_frames(e, 1, 60_000, "frame after writes to a locked FRAME_ROWS");
+    reg_expect(ADDR_FRAME_ROWS, 32, "after the frame");
+    check_status(expected_range_bits(), 32'h0, "after the frame");
+    check_frame_counters("after the frame");
+    check_idle_streams();
+  endtask
+
+  // ==========================================================================
+  // Test: frame height lock across resets
+  // ==========================================================================
+  // Configuration reset with a FRAME_ROWS write pending, asserted 0.5 ns
+  // after the given number of cfg_clk edges into the access. A second write
+  // to FRAME_ROWS rises with the release, so the next cfg_clk edge sees it.
+  task automatic frame_rows_config_reset(int edges, logic [31:0] pending, logic [31:0] first);
+    logic [31:0] data;
+    bit          acked;
+    reg_start(1'b1, ADDR_FRAME_ROWS, pending);
+    repeat (edges)
+      @(posedge cfg_clk);
+    #0.5;
+    if (reg_ack !== 1'b0)
+      fail("the FRAME_ROWS write was acknowledged before the configuration reset (test not run as planned)");
+    cfg_rst_n = 1'b0;
+    repeat (6)
+      @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    reg_req = 1'b0;
+    @(negedge cfg_clk);
+    cfg_rst_n = 1'b1;
+    reg_drive(1'b1, ADDR_FRAME_ROWS, first);
+    reg_finish(data, acked);
+  endtask
+
+  // Core reset with a register access in flight, asserted once the access
+  // has crossed to the core. Every input is held valid through it.
+  task automatic frame_core_reset(bit write, logic [15:0] address, logic [31:0] value, output logic [31:0] data);
+    bit acked;
+    hold_inputs_valid();
+    reg_start(write, address, value);
+    repeat (4)
+      @(posedge cfg_clk);
+    core_reset_at(0.5);
+    reg_finish(data, acked);
+  endtask
+
+  task automatic test_lockresets();
+    logic [31:0] watchdog;
+    logic [31:0] data;
+    bit          acked;
+    watchdog = 32'h0008_0000;
+    power_up();
+    cycle_limit = cycle + 160_000;
+    configure(32, watchdog);
+
+    // ---- Configuration reset before any frame start ------------------------
+    frame_rows_config_reset(1, 96, 64);
+    reg_expect(ADDR_FRAME_ROWS, 64, "written in the first cycle after a configuration reset, no frame started");
+    reg_write(ADDR_FRAME_ROWS, 32);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written before the first frame start");
+
+    // ---- Configuration reset in a locked frame -----------------------------
+    // The reset falls after the core has performed the pending write and
+    // before its acknowledge.
+    for (int f = 0; f < 2; f++) begin
+      mesh_table[f][0] = identity_mesh(0, 0);
+      mesh_table[f][1] = identity_mesh(257, 129);
+    end
+    start_traffic(2);
+    wait_camera_start(0);
+    wait_camera_start(1);
+    reg_write(ADDR_FRAME_ROWS, 64);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written after the frame start");
+    frame_rows_config_reset(6, 96, 64);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written across and in the first cycle after a configuration reset, locked");
+    reg_expect(ADDR_WATCHDOG, watchdog, "after a configuration reset alone");
+    for (int e = 0; e < 2; e++)
+      wait_eye_frames(e, 1, 60_000, "frame 0 across a configuration reset");
+    check_frame_counters("after frame 0");
+
+    // ---- Core reset in frame 1 ---------------------------------------------
+    wait (frames_done[0] > 0 && in_frame[0]);
+    frame_core_reset(1'b1, ADDR_FRAME_ROWS, 64, data);
+    reg_read(ADDR_FRAME_ROWS, data);
+    if (data !== 32'h0)
+      fail($sformatf("FRAME_ROWS read during a core reset gave %h, expected 0", data));
+    release_inputs();
+    repeat (2)
+      @(posedge clk);
+    @(negedge cfg_clk);
+    rst_n = 1'b1;
+    reg_drive(1'b0, ADDR_FRAME_ROWS, '0);
+    reg_finish(data, acked);
+    if (data !== FRAME_ROWS_RESET)
+      fail($sformatf("FRAME_ROWS %h in the first access after a core reset in a locked frame, expected %h",
+                     data, FRAME_ROWS_RESET));
+    data_seed++;
+    reg_expect(ADDR_STATUS, 32'h0, "after a core reset");
+    reg_expect(ADDR_FRAMES_EYE0, 32'h0, "after a core reset");
+    reg_expect(ADDR_FRAMES_EYE1, 32'h0, "after a core reset");
+
+    // ---- Camera 1 alone, then a core reset ---------------------------------
+    // A height of 64 here and 32 after the reset tells the write in the
+    // first cycle after the release from the height before it.
+    frame_rows = 64;
+    reg_write(ADDR_FRAME_ROWS, 64);
+    reg_expect(ADDR_FRAME_ROWS, 64, "written after a core reset in a locked frame");
+    mesh_table[0][0] = identity_mesh(0, 0);
+    mesh_table[0][1] = identity_mesh(257, 129);
+    cam_started  = '{0, 0};
+    cam_done     = '{0, 0};
+    mesh_started = 0;
+    fork
+      camera_run(1, 1);
+      mesh_run(0, 1);
+    join_none
+    #0;
+    wait_camera_start(1);
+    reg_write(ADDR_FRAME_ROWS, 32);
+    reg_expect(ADDR_FRAME_ROWS, 64, "written while only camera 1 had started");
+
+    frame_core_reset(1'b0, ADDR_ID, '0, data);
+    if (data !== ID_VALUE && data !== 32'h0)
+      fail($sformatf("read of ID across a core reset gave %h (rule: true value or 0)", data));
+    release_inputs();
+    repeat (2)
+      @(posedge clk);
+    @(negedge cfg_clk);
+    rst_n = 1'b1;
+    reg_drive(1'b1, ADDR_FRAME_ROWS, 32);
+    reg_finish(data, acked);
+    data_seed++;
+    reg_expect(ADDR_FRAME_ROWS, 32, "written in the first cycle after a core reset");
+
+    // ---- Frame at the height written after the reset -----------------------
+    frame_rows = 32;
+    mesh_table[0][0] = identity_mesh(0, 0);
+    mesh_table[0][1] = identity_mesh(257, 129);
+    start_traffic(1);
+    wait_camera_start(0);
+    wait_camera_start(1);
+    reg_write(ADDR_FRAME_ROWS, 64);
+    reg_expect(ADDR_FRAME_ROWS, 32, "written after the frame start that follows a core reset");
+    for (int e = 0; e < 2; e++)
+      wait_eye_frames(e, 1, 60_000, "frame after a core reset");
+    check_status(expected_range_bits(), 32'h0, "after the frame");
+    check_frame_counters("after the frame");
+    check_idle_streams();
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -1896,14 +2105,21 @@
     $display("test %s %s seed %0d period %0.3f ns", test_name, variant, seed, period_ns);
 
     case (test_name)
-      "workload":  test_workload();
-      "frames":    test_frames();
-      "lead":      test_lead();
-      "camstop":   test_camstop();
-      "resets":    test_resets();
-      "registers": test_registers();
-      "alias":     test_alias();
-      default:     fail($sformatf("unknown test %s", test_name));
+      "workload":   test_workload();
+      "frames":     test_frames();
+      "lead":       test_lead();
+      "camstop":    test_camstop();
+      "resets":     test_resets();
+      "registers":  test_registers();
+      "alias":      test_alias();
+      "lock": begin
+        test_lock();
+        release_inputs();
+        restart_monitors();
+        test_lockresets();
+      end
+      "lockresets": test_lockresets();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
     end_run();
   end
