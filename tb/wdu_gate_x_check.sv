// ===========================================================================
// wdu_gate_x_check.sv
// Unknown clock gate enables, bound into every gate cell
// ===========================================================================

`timescale 1ns/1ps

module wdu_gate_x_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  import wdu_reset_x_pkg::*;

  // An unknown enable makes the gated clock rise from 0 to X, which the
  // flops behind the gate take as a rising edge. Simulation then delivers
  // a reset that a closed gate in silicon would hold back. The enable is
  // sampled in the low phase, when the gate's latch is open, and it comes
  // from flops alone, so it holds until the next rising edge.
  always @(negedge clk) begin
    if (gate_checking) begin
      gate_samples++;
      if ($isunknown(enable | test_enable)) begin
        if (unknown_gate_samples == 0) begin
          first_unknown_gate = $sformatf("%m enable is %b at %0.1f ns", enable, $realtime);
          $display("FOURSTATE FAIL clock gate %s", first_unknown_gate);
        end
        unknown_gate_samples++;
      end
    end
  end

endmodule
