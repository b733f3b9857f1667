--- a/tb/wdu_top_tb.sv
+++ b/tb/wdu_top_tb.sv
@@ -281,6 +281,7 @@
   longint eye_gap_max [2]           = '{0, 0};
   longint eye_gap_end [2]           = '{0, 0};
   int     fault_stream              = -1;
+  int     alias_stream              = -1;
 
   // ==========================================================================
   // Expected pixels
@@ -583,7 +584,7 @@
     // The flipped ring words reach at most columns 0 to 15 and rows 0 to 3
     if (rgb !== 30'(expected)) begin
       pixel_faults[k]++;
-      if (!(k == fault_stream && frames_done[k] == 0 && u < 24 && v < 8))
+      if (!(k == fault_stream && frames_done[k] == 0 && u < 24 && v < 8) && k != alias_stream)
         fail($sformatf("stream %0d mesh %0d camera %0d u %0d v %0d: expected %h got %h (rule: pixel value)",
                        k, frame_mesh[k], frame_cam[k], u, v, expected, rgb));
     end
@@ -1206,6 +1207,69 @@
   endtask
 
   // ==========================================================================
+  // Test: address fault in one slice
+  // ==========================================================================
+  // +ram_read_alias=NAME:MASK makes one ring macro of one slice return
+  // another word of the same macro, as the macro model describes. That
+  // slice's pixels may differ from the model, and its parity bit in STATUS
+  // must be set after one frame and stay set until it is written clear. No
+  // other slice may report a parity error.
+  function automatic bit contains(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  task automatic test_alias();
+    string       aliases;
+    int          slices;
+    logic [31:0] parity_bit;
+    logic [31:0] range_bits;
+    if (!$value$plusargs("ram_read_alias=%s", aliases))
+      aliases = "";
+    slices = 0;
+    for (int k = 0; k < STREAMS; k++)
+      if (contains(aliases, $sformatf("u_slice%0d.", k))) begin
+        alias_stream = k;
+        slices++;
+      end
+    if (slices != 1) begin
+      fail($sformatf("+ram_read_alias='%s' must name a macro of exactly one slice", aliases));
+      return;
+    end
+
+    power_up();
+    configure(32, WATCHDOG_RESET);
+    mesh_table[0][0] = identity_mesh(0, 0);
+    mesh_table[0][1] = identity_mesh(257, 129);
+    cycle_limit      = cycle + 100_000;
+
+    start_traffic(1);
+    for (int e = 0; e < 2; e++)
+      wait_eye_frames(e, 1, 80_000, "one frame with an address fault");
+    $display("stream %0d: %0d pixels differ from the model", alias_stream, pixel_faults[alias_stream]);
+    if (pixel_faults[alias_stream] == 0)
+      fail("no pixel of the slice with the address fault used an aliased word (test not run as planned)");
+
+    // ---- Sticky parity bit ------------------------------------------------
+    parity_bit = 32'h1 << alias_stream;
+    range_bits = expected_range_bits();
+    check_status(range_bits | parity_bit, 32'h0, "after a frame with an address fault");
+    repeat (2000)
+      @(posedge clk);
+    check_status(range_bits | parity_bit, 32'h0, "2000 cycles later");
+    reg_write(ADDR_STATUS, 32'h0);
+    check_status(range_bits | parity_bit, 32'h0, "after a write of zero");
+    reg_write(ADDR_STATUS, ~parity_bit);
+    check_status(parity_bit, 32'h0, "after every other bit was written clear");
+    reg_write(ADDR_STATUS, parity_bit);
+    check_status(32'h0, 32'h0, "after the parity bit was written clear");
+    check_frame_counters("after one frame");
+    check_idle_streams();
+  endtask
+
+  // ==========================================================================
   // Test: strip lead at the mesh bounds
   // ==========================================================================
   // Source rows fall by 8 rows across every strip at a vertical step of 0.8,
@@ -2677,6 +2741,7 @@
       "lastband":   test_lastband();
       "resets":     test_resets();
       "registers":  test_registers();
+      "alias":      test_alias();
       "lock": begin
         test_lock();
         restart_bench();
