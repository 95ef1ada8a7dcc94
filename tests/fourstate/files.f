-f sim/design.f
tests/fourstate/fourstate_tb.sv
