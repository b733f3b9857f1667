// ===========================================================================
// fakeram_256x128.sv
// Behavioural model of the raw ring macro
// ===========================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  logic         unknown;
  int           flip_write;
  int           writes;
  int           idle_cycles;

  // ---- Start state --------------------------------------------------------
  // Contents start unknown. A two-state simulator cannot hold X, so there the
  // words are filled at random, which gives most of them bad parity.
  initial begin
    unknown = 1'bx;
    if (unknown !== 1'bx)
      foreach (memory[a])
        memory[a] = {$urandom, $urandom, $urandom, $urandom};
    if (!$value$plusargs("ram_flip_write=%d", flip_write))
      flip_write = -1;
    writes = 0;
    idle_cycles = 0;
  end

  // ---- Port ---------------------------------------------------------------
  // +ram_flip_write=N flips data bit 5 of the N-th write (from 0) of every
  // instance, for parity tests. Writes count only after the macro has been
  // idle for four cycles, which the reset gives, so that writes made from an
  // unknown start state before the reset acts do not move the flipped one.
  always @(posedge clk) begin
    if (ce_in === 1'b0 && idle_cycles < 4)
      idle_cycles <= idle_cycles + 1;
    else if (ce_in !== 1'b0 && idle_cycles < 4)
      idle_cycles <= 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      rd_out <= 'x;
    end
    else if (ce_in) begin
      if (we_in === 1'bx || $isunknown(addr_in)) begin
        foreach (memory[a])
          memory[a] <= 'x;
        rd_out <= 'x;
      end
      else if (we_in) begin
        memory[addr_in] <= (idle_cycles >= 4 && writes == flip_write) ? (wd_in ^ 128'd32) : wd_in;
        if (idle_cycles >= 4)
          writes <= writes + 1;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
