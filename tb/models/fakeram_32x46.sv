// ===========================================================================
// fakeram_32x46.sv
// Behavioural model of the mesh row macro
// ===========================================================================

module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];
  logic        unknown;

  // ---- Start state --------------------------------------------------------
  // Contents start unknown, and at random in a two-state simulator.
  initial begin
    unknown = 1'bx;
    if (unknown !== 1'bx)
      foreach (memory[a])
        memory[a] = 46'({$urandom, $urandom});
  end

  // ---- Port ---------------------------------------------------------------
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
        memory[addr_in] <= wd_in;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
