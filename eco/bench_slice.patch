--- a/tb/wdu_slice_tb.sv
+++ b/tb/wdu_slice_tb.sv
@@ -19,6 +19,7 @@
   int    seed;
   int    frame_rows;
   int    flip_write;
+  string read_alias;
   real   period_ns;
 
   // ===========================================================================
@@ -164,6 +165,15 @@
   int      cache_begin;
   int      cache_end;
 
+  // Address test: aliased macros and the pixels that they reach
+  int      alias_bank[$];
+  int      alias_odd[$];
+  int      alias_mask[$];
+  bit      faults;
+  longint  pixels_compared;
+  longint  pixels_skipped;
+  longint  pixels_substituted;
+
   // Rate measurement
   longint  rate_first_cycle;
   longint  rate_last_cycle;
@@ -412,6 +422,101 @@
     return sample;
   endfunction
 
+  // ---- Address test -------------------------------------------------------
+  // +ram_read_alias=NAME:MASK,... makes the ring macro named in each entry
+  // read macro address A ^ MASK in place of any address A that holds every
+  // bit of MASK. Each entry is parsed here as the macro model parses it.
+  function automatic string ring_macro(int bank, int odd);
+    if (odd == 1)
+      return $sformatf("u_ring_bank%0d_odd", bank);
+    return $sformatf("u_ring_bank%0d_even", bank);
+  endfunction
+
+  function automatic void parse_aliases();
+    string entry;
+    int    first;
+    int    colon;
+    int    found;
+    first = 0;
+    for (int i = 0; i <= read_alias.len(); i++) begin
+      if (i < read_alias.len() && read_alias.getc(i) != ",")
+        continue;
+      entry = read_alias.substr(first, i - 1);
+      first = i + 1;
+      colon = -1;
+      for (int c = 0; c < entry.len(); c++)
+        if (entry.getc(c) == ":")
+          colon = c;
+      found = 0;
+      for (int b = 0; b < 4; b++)
+        for (int e = 0; e < 2; e++) begin
+          string name;
+          name = ring_macro(b, e);
+          for (int c = 0; c + name.len() <= colon; c++)
+            if (entry.substr(c, c + name.len() - 1) == name) begin
+              alias_bank.push_back(b);
+              alias_odd.push_back(e);
+              alias_mask.push_back(entry.substr(colon + 1, entry.len() - 1).atohex() & 255);
+              found++;
+            end
+        end
+      if (found != 1)
+        fail($sformatf("read alias '%s' names no single ring macro", entry));
+    end
+  endfunction
+
+  // Address fold, as parity bits 127 to 120
+  function automatic logic [7:0] address_fold(int bank, int slot, int word);
+    logic [1:0] b;
+    logic [1:0] s;
+    logic [6:0] w;
+    b = 2'(bank);
+    s = 2'(slot);
+    w = 7'(word);
+    return {s[1] ^ w[0] ^ b[1], s[0] ^ w[0] ^ b[1], w[6] ^ b[1], w[5] ^ w[0] ^ b[0] ^ b[1],
+            w[4] ^ b[0] ^ b[1], w[3] ^ w[0] ^ b[0], w[2] ^ w[0] ^ b[0], w[1] ^ b[0]};
+  endfunction
+
+  // The word that a read of ring row `row`, word `word` returns. A source in
+  // another slot may hold its own row or the row a lap later, so its samples
+  // are not known.
+  function automatic bit aliased(int row, int word, output int source_slot, output int source_word,
+                                 output bit known);
+    int address;
+    int source;
+    source_slot = (row >> 2) % 4;
+    source_word = word;
+    known       = 1;
+    address     = 64 * source_slot + (word >> 1);
+    foreach (alias_mask[i])
+      if (alias_bank[i] == row % 4 && alias_odd[i] == (word & 1) && (address & alias_mask[i]) == alias_mask[i]) begin
+        source      = address ^ alias_mask[i];
+        source_slot = source / 64;
+        source_word = 2 * (source % 64) + (word & 1);
+        known       = (source / 64) == (address / 64);
+        return 1;
+      end
+    return 0;
+  endfunction
+
+  // A read raises an event when the parity of the word returned differs
+  // from that of the word addressed. The flip of data bit 5 changes parity
+  // bit 120 alone.
+  function automatic int read_event(int frame, int row, int word);
+    int         source_slot;
+    int         source_word;
+    bit         known;
+    logic [7:0] difference;
+    if (!aliased(row, word, source_slot, source_word, known))
+      return flipped(frame, row, word);
+    difference = address_fold(row % 4, (row >> 2) % 4, word) ^ address_fold(row % 4, source_slot, source_word);
+    if (!known && difference[7:1] == 0)
+      fail($sformatf("read of row %0d word %0d: the event depends on an unknown word", row, word));
+    if (known && flipped(frame, row, source_word))
+      difference[0] = ~difference[0];
+    return difference != 0;
+  endfunction
+
   // Gathers of the window cache, and the flipped words that they read
   function automatic int gather_events(int frame, int u, int v);
     int x;
@@ -450,42 +555,65 @@
       for (int earlier = (wr < 4) ? 0 : 4; earlier < wr; earlier++)
         repeated |= (rows[earlier] == rows[wr]);
       if (!repeated)
-        events += flipped(frame, rows[wr], word) + flipped(frame, rows[wr], word + 1);
+        events += read_event(frame, rows[wr], word) + read_event(frame, rows[wr], word + 1);
     end
     return events;
   endfunction
 
-  function automatic void reference_pixel(int frame, int u, int v, output int rgb, output bit range_error);
+  // An aliased word of known source gives the source's columns, and one of
+  // unknown source leaves the pixel unknown.
+  function automatic void reference_pixel(int frame, int u, int v, output int rgb, output bit range_error,
+                                          output bit unknown, output bit substituted);
     int x;
     int y;
     int x0;
     int rows[6];
     int window[6][6];
-    if (flip_write < 0) begin
+    int column;
+    int word;
+    int source_slot;
+    int source_word;
+    bit known;
+    unknown     = 0;
+    substituted = 0;
+    if (!faults) begin
       expected_pixel(plan_mesh[frame], seed, 0, plan_content[frame], strip, u, v, rgb, range_error);
       return;
     end
     pixel_place(plan_mesh[frame], strip, u, v, x, y, rows, range_error);
     x0 = x >>> 10;
     for (int wr = 0; wr < 6; wr++)
-      for (int wc = 0; wc < 6; wc++)
-        window[wr][wc] = ring_sample(frame, rows[wr], reflect(x0 - 2 + wc, IMAGE_COLUMNS));
+      for (int wc = 0; wc < 6; wc++) begin
+        column = reflect(x0 - 2 + wc, IMAGE_COLUMNS);
+        word   = (column - (STRIP_COLUMNS * strip - 64)) / 10;
+        if (aliased(rows[wr], word, source_slot, source_word, known)) begin
+          unknown     |= !known;
+          substituted |= known;
+          column      -= 10 * (word - source_word);
+        end
+        window[wr][wc] = ring_sample(frame, rows[wr], column);
+      end
     rgb = window_pixel(window, x0, y >>> 10, (x >> 5) & 31, (y >> 5) & 31);
   endfunction
 
   always @(posedge clk) begin
     int rgb;
     bit range_error;
+    bit unknown;
+    bit substituted;
     if (rst_n === 1'b1 && pix_valid === 1'b1 && pix_ready === 1'b1) begin
       if (check_frame >= plan_mesh.size()) begin
         fail("pixel after the last planned frame");
       end
       else begin
-        reference_pixel(check_frame, check_u, check_v, rgb, range_error);
+        reference_pixel(check_frame, check_u, check_v, rgb, range_error, unknown, substituted);
         expected_range_events += range_error;
-        if (flip_write >= 0)
+        if (faults)
           expected_parity_events += gather_events(check_frame, check_u, check_v);
-        if (pix_rgb !== 30'(rgb) || pix_sof !== (check_u == 0 && check_v == 0) || pix_eol !== (check_u == 959))
+        pixels_skipped     += unknown;
+        pixels_compared    += !unknown;
+        pixels_substituted += substituted && !unknown;
+        if ((!unknown && pix_rgb !== 30'(rgb)) || pix_sof !== (check_u == 0 && check_v == 0) || pix_eol !== (check_u == 959))
           fail($sformatf("pixel frame %0d strip %0d u %0d v %0d: expected rgb %08h sof %0d eol %0d, got rgb %08h sof %b eol %b",
                          check_frame, strip, check_u, check_v, rgb, check_u == 0 && check_v == 0, check_u == 959,
                          pix_rgb, pix_sof, pix_eol));
@@ -744,6 +872,8 @@
       seed = 1;
     if (!$value$plusargs("ram_flip_write=%d", flip_write))
       flip_write = -1;
+    if (!$value$plusargs("ram_read_alias=%s", read_alias))
+      read_alias = "";
 
     // ---- Bench state ------------------------------------------------------
     cycle                 = 0;
@@ -785,6 +915,9 @@
     quiet_row             = -1;
     expected_parity_events = 0;
     cache_valid           = 0;
+    pixels_compared       = 0;
+    pixels_skipped        = 0;
+    pixels_substituted    = 0;
     frame0_end_cycle      = -1;
     rate_first_cycle      = -1;
     rate_last_cycle       = -1;
@@ -795,6 +928,9 @@
     reset_done            = 0;
     reset_edges           = 0;
 
+    if (read_alias != "")
+      parse_aliases();
+    faults = flip_write >= 0 || alias_mask.size() > 0;
     build_plan();
     if (plan_mesh.size() == 0) begin
       $display("BENCH FAIL no frames planned for test '%s'", test);
@@ -936,18 +1072,31 @@
     end
     if (test != "span12" && expected_range_events != 0)
       fail("the mesh of this test clamps, so the test is not run as planned");
-    if (flip_write >= 0) begin
-      $display("flipped words %0d and %0d of rows %0d to %0d and %0d to %0d, %0d parity events expected",
-               flip_word[0], flip_word[1], flip_row[0], flip_row[0] + 3, flip_row[1], flip_row[1] + 3,
-               expected_parity_events);
+    if (flip_write >= 0)
+      $display("flipped words %0d and %0d of rows %0d to %0d and %0d to %0d",
+               flip_word[0], flip_word[1], flip_row[0], flip_row[0] + 3, flip_row[1], flip_row[1] + 3);
+    if (faults) begin
+      $display("%0d parity events expected", expected_parity_events);
       if (parity_events != expected_parity_events)
-        fail($sformatf("%0d parity events, the gathers read a flipped word %0d times",
+        fail($sformatf("%0d parity events, the gathers read a bad word %0d times",
                        parity_events, expected_parity_events));
-      if (quiet_cycle < 0 || last_parity_cycle > quiet_cycle)
-        fail("parity event after the flipped rows left the windows");
     end
     else if (parity_events != 0)
-      fail("parity event without a flipped word");
+      fail("parity event without a flipped or aliased word");
+    if (flip_write >= 0 && alias_mask.size() == 0 && (quiet_cycle < 0 || last_parity_cycle > quiet_cycle))
+      fail("parity event after the flipped rows left the windows");
+    foreach (alias_mask[i])
+      $display("read alias of %s, mask %02h", ring_macro(alias_bank[i], alias_odd[i]), alias_mask[i]);
+    if (alias_mask.size() > 0) begin
+      $display("pixels compared %0d, skipped %0d, with substituted columns %0d", pixels_compared, pixels_skipped,
+               pixels_substituted);
+      foreach (alias_mask[i]) begin
+        if (alias_mask[i] >= 64 && (pixels_skipped == 0 || pixels_compared == 0))
+          fail("a row alias needs both skipped and compared pixels (test not run as planned)");
+        if (alias_mask[i] < 64 && pixels_substituted == 0)
+          fail("no pixel used a word alias (test not run as planned)");
+      end
+    end
 
     if (failed)
       $display("BENCH FAIL %s", test);
