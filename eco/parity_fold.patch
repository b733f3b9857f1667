--- a/rtl/wdu_parity.sv
+++ b/rtl/wdu_parity.sv
@@ -1,27 +1,35 @@
 // ===========================================================================
 // wdu_parity.sv
-// Even parity of a raw ring word
+// Even parity of a raw ring word and its address
 // ===========================================================================
 
 module wdu_parity
   import wdu_pkg::*;
 (
   input  logic [DATA_BITS-1:0]   data,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [1:0]             slot,
   input  logic [1:0]             bank,
   input  logic [6:0]             word,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [PARITY_BITS-1:0] parity
 );
 
   localparam int GROUP_BITS = DATA_BITS / PARITY_BITS;
 
-  // The address is not folded in yet. It reaches this module on both the
-  // write and the read side so that the fold changes this module only.
+  // Address fold
+  logic [PARITY_BITS-1:0] address_fold;
+
+  assign address_fold[0] = word[1] ^ bank[0];
+  assign address_fold[1] = word[2] ^ word[0] ^ bank[0];
+  assign address_fold[2] = word[3] ^ word[0] ^ bank[0];
+  assign address_fold[3] = word[4] ^ bank[0] ^ bank[1];
+  assign address_fold[4] = word[5] ^ word[0] ^ bank[0] ^ bank[1];
+  assign address_fold[5] = word[6] ^ bank[1];
+  assign address_fold[6] = slot[0] ^ word[0] ^ bank[1];
+  assign address_fold[7] = slot[1] ^ word[0] ^ bank[1];
+
   always_comb begin
     for (int k = 0; k < PARITY_BITS; k++) begin
-      parity[k] = ^data[k*GROUP_BITS +: GROUP_BITS];
+      parity[k] = ^data[k*GROUP_BITS +: GROUP_BITS] ^ address_fold[k];
     end
   end
 
