-f sim/design.f
tests/fourstate/bad_wrapper.sv
tests/fourstate/fourstate_tb.sv
