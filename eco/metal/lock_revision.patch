--- a/rtl/wdu_raw_distributor.sv
+++ b/rtl/wdu_raw_distributor.sv
@@ -26,7 +26,9 @@
   output logic [3:0][47:0]      raw_data,
   output logic [3:0]            raw_sof,
   output logic [3:0]            raw_eol,
-  output logic [3:0][1:0]       raw_frame
+  output logic [3:0][1:0]       raw_frame,
+
+  output logic                  frame_started
 );
 
   localparam int STRIP_BEATS   = STRIP_COLUMNS / BEAT_SAMPLES;
@@ -97,6 +99,9 @@
     end
   end
 
+  // The register file locks FRAME_ROWS from the first frame start on.
+  assign frame_started = aligned;
+
   // ---- Frame number -------------------------------------------------------
   // An abort that finds the camera between frames counts the frame that the
   // camera skipped, ahead of a frame start taken in the same cycle. The
--- a/rtl/wdu_register_file.sv
+++ b/rtl/wdu_register_file.sv
@@ -25,6 +25,9 @@
   input  logic [1:0][31:0]          frames_eye,
   input  logic [7:0][31:0]          cycles,
 
+  // ---- Frame starts -------------------------------------------------------
+  input  logic                      frame_rows_lock,
+
   // ---- Configuration ------------------------------------------------------
   output logic [FRAME_ROW_BITS-1:0] frame_rows,
   output logic [31:0]               watchdog_limit
@@ -39,7 +42,7 @@
   localparam logic [15:0] ADDRESS_FRAMES_EYE1 = 16'h0014;
   localparam logic [15:0] ADDRESS_CYCLES      = 16'h0020;
 
-  localparam logic [31:0]               BLOCK_ID         = 32'h5744_0100;
+  localparam logic [31:0]               BLOCK_ID         = 32'h5744_0101;
   localparam logic [FRAME_ROW_BITS-1:0] RESET_FRAME_ROWS = FRAME_ROW_BITS'(3840);
   localparam logic [31:0]               RESET_WATCHDOG   = 32'h0010_0000;
 
@@ -68,7 +71,10 @@
 
   // ---- Writes -------------------------------------------------------------
   assign write_enable     = access_valid && access_write;
-  assign write_frame_rows = write_enable && access_address == ADDRESS_FRAME_ROWS;
+  // FRAME_ROWS is locked from the first camera frame start after a core
+  // reset, so that writers and readers of the rings keep one height. A
+  // locked write is acknowledged and ignored.
+  assign write_frame_rows = write_enable && access_address == ADDRESS_FRAME_ROWS && !frame_rows_lock;
   assign write_watchdog   = write_enable && access_address == ADDRESS_WATCHDOG;
   assign write_status     = write_enable && access_address == ADDRESS_STATUS;
 
--- a/rtl/wdu_top.sv
+++ b/rtl/wdu_top.sv
@@ -124,6 +124,7 @@
   logic [1:0][31:0]          frames_eye;
   logic [7:0][31:0]          cycles;
   logic [FRAME_ROW_BITS-1:0] frame_rows;
+  logic [1:0]                frame_started;
   logic [31:0]               watchdog_limit;
 
   logic                      access_valid;
@@ -171,7 +172,8 @@
     .raw_data    (raw_data[3:0]),
     .raw_sof     (raw_sof[3:0]),
     .raw_eol     (raw_eol[3:0]),
-    .raw_frame   (raw_frame[3:0])
+    .raw_frame   (raw_frame[3:0]),
+    .frame_started (frame_started[0])
   );
 
   // ---- Raw distributor, camera 1 ------------------------------------------
@@ -190,7 +192,8 @@
     .raw_data    (raw_data[7:4]),
     .raw_sof     (raw_sof[7:4]),
     .raw_eol     (raw_eol[7:4]),
-    .raw_frame   (raw_frame[7:4])
+    .raw_frame   (raw_frame[7:4]),
+    .frame_started (frame_started[1])
   );
 
   // ---- Mesh distributor ---------------------------------------------------
@@ -259,6 +262,7 @@
     .abort_event       (abort_event),
     .frames_eye        (frames_eye),
     .cycles            (cycles),
+    .frame_rows_lock   (|frame_started),
     .frame_rows        (frame_rows),
     .watchdog_limit    (watchdog_limit)
   );
