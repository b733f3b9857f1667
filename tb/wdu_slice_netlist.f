tb/models/fakeram_256x128.sv
tb/models/fakeram_32x46.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/wdu_model_pkg.sv
