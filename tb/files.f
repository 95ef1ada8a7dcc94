-f sim/design.f
tb/ddu_tb_pkg.sv
tb/ddu_tb.sv
