// ===========================================================================
// wdu_parity.sv
// Even parity of a raw ring word
// ===========================================================================

module wdu_parity
  import wdu_pkg::*;
(
  input  logic [DATA_BITS-1:0]   data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             slot,
  input  logic [1:0]             bank,
  input  logic [6:0]             word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PARITY_BITS-1:0] parity
);

  localparam int GROUP_BITS = DATA_BITS / PARITY_BITS;

  // The address is not folded in yet. It reaches this module on both the
  // write and the read side so that the fold changes this module only.
  always_comb begin
    for (int k = 0; k < PARITY_BITS; k++) begin
      parity[k] = ^data[k*GROUP_BITS +: GROUP_BITS];
    end
  end

endmodule
