tb/wdu_reset_x_pkg.sv
tb/wdu_gate_x_check.sv
