# Geirrod-DDU bank partition (ddu_bank): limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at the starting utilization of 54%, declared at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16400
