--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -17,6 +17,80 @@
   int           flip_write;
   int           writes;
   int           idle_cycles;
+  string        path;
+  int           bank;
+  int           odd;
+  int           check_fold;
+  string        read_alias;
+  logic [7:0]   read_mask;
+
+  // ---- Instance path ------------------------------------------------------
+  // A netlist gives escaped names, so backslashes and spaces are dropped.
+  function automatic string plain_path(string text);
+    string plain;
+    plain = "";
+    for (int i = 0; i < text.len(); i++)
+      if (text.getc(i) != "\\" && text.getc(i) != " ")
+        plain = {plain, text.substr(i, i)};
+    return plain;
+  endfunction
+
+  function automatic bit holds(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1;
+    return 0;
+  endfunction
+
+  // ---- Address parity -----------------------------------------------------
+  function automatic logic [7:0] word_parity(logic [119:0] data, logic [7:0] address);
+    logic [1:0] slot;
+    logic [6:0] word;
+    logic [1:0] row_bank;
+    logic [7:0] parity;
+    slot     = address[7:6];
+    word     = {address[5:0], 1'(odd)};
+    row_bank = 2'(bank);
+    for (int k = 0; k < 8; k++)
+      parity[k] = ^data[15*k +: 15];
+    parity[0] ^= word[1] ^ row_bank[0];
+    parity[1] ^= word[2] ^ word[0] ^ row_bank[0];
+    parity[2] ^= word[3] ^ word[0] ^ row_bank[0];
+    parity[3] ^= word[4] ^ row_bank[0] ^ row_bank[1];
+    parity[4] ^= word[5] ^ word[0] ^ row_bank[0] ^ row_bank[1];
+    parity[5] ^= word[6] ^ row_bank[1];
+    parity[6] ^= slot[0] ^ word[0] ^ row_bank[1];
+    parity[7] ^= slot[1] ^ word[0] ^ row_bank[1];
+    return parity;
+  endfunction
+
+  // ---- Read alias ---------------------------------------------------------
+  // Entries are NAME:MASK, separated by commas, and the mask is hexadecimal
+  function automatic logic [7:0] alias_mask(string aliases);
+    string      entry;
+    int         first;
+    int         colon;
+    logic [7:0] mask;
+    mask  = '0;
+    first = 0;
+    for (int i = 0; i <= aliases.len(); i++) begin
+      if (i < aliases.len() && aliases.getc(i) != ",")
+        continue;
+      entry = aliases.substr(first, i - 1);
+      first = i + 1;
+      colon = -1;
+      for (int c = 0; c < entry.len(); c++)
+        if (entry.getc(c) == ":")
+          colon = c;
+      if (colon < 1 || colon == entry.len() - 1) begin
+        $display("BENCH FAIL %s: read alias '%s' is not NAME:MASK", path, entry);
+        $finish;
+      end
+      if (holds(path, entry.substr(0, colon - 1)))
+        mask = 8'(entry.substr(colon + 1, entry.len() - 1).atohex());
+    end
+    return mask;
+  endfunction
 
   // ---- Start state --------------------------------------------------------
   // Contents start unknown. A two-state simulator cannot hold X, so there the
@@ -30,6 +104,29 @@
       flip_write = -1;
     writes = 0;
     idle_cycles = 0;
+
+    // Ring position from the instance name
+    path = plain_path($sformatf("%m"));
+    bank = -1;
+    odd  = 0;
+    for (int b = 0; b < 4; b++) begin
+      if (holds(path, $sformatf("u_ring_bank%0d_even", b)))
+        bank = b;
+      if (holds(path, $sformatf("u_ring_bank%0d_odd", b))) begin
+        bank = b;
+        odd  = 1;
+      end
+    end
+    if (!$value$plusargs("ram_check_fold=%d", check_fold))
+      check_fold = 1;
+    if (check_fold != 0 && bank < 0) begin
+      $display("BENCH FAIL %s: no ring bank in the instance name to check the address parity of writes", path);
+      $finish;
+    end
+
+    read_mask = '0;
+    if ($value$plusargs("ram_read_alias=%s", read_alias))
+      read_mask = alias_mask(read_alias);
   end
 
   // ---- Port ---------------------------------------------------------------
@@ -37,6 +134,12 @@
   // instance, for parity tests. Writes count only after the macro has been
   // idle for four cycles, which the reset gives, so that writes made from an
   // unknown start state before the reset acts do not move the flipped one.
+  //
+  // From the same idle on, every write must carry the address parity of its
+  // own word unless +ram_check_fold=0 is given. +ram_read_alias=NAME:MASK
+  // makes each instance whose path holds NAME return word A ^ MASK for a
+  // read of any address A that holds every bit of MASK, which stands for a
+  // wrong row or word at the macro.
   always @(posedge clk) begin
     if (ce_in === 1'b0 && idle_cycles < 4)
       idle_cycles <= idle_cycles + 1;
@@ -55,10 +158,18 @@
         rd_out <= 'x;
       end
       else if (we_in) begin
+        if (check_fold != 0 && idle_cycles >= 4 && wd_in[127:120] !== word_parity(wd_in[119:0], addr_in)) begin
+          $display("BENCH FAIL %s: write to address %02h carries parity %02h, its data and address give %02h",
+                   path, addr_in, wd_in[127:120], word_parity(wd_in[119:0], addr_in));
+          $finish;
+        end
         memory[addr_in] <= (idle_cycles >= 4 && writes == flip_write) ? (wd_in ^ 128'd32) : wd_in;
         if (idle_cycles >= 4)
           writes <= writes + 1;
       end
+      else if (idle_cycles >= 4) begin
+        rd_out <= memory[((addr_in & read_mask) == read_mask) ? (addr_in ^ read_mask) : addr_in];
+      end
       else begin
         rd_out <= memory[addr_in];
       end
