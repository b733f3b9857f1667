// ===========================================================================
// wdu_reset_x_pkg.sv
// Shared state of the four-state reset checks
// ===========================================================================

package wdu_reset_x_pkg;

  bit     gate_checking;
  longint gate_samples;
  longint unknown_gate_samples;
  string  first_unknown_gate;

endpackage
