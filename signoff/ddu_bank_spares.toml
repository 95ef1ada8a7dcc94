include = "signoff/ddu_bank.limits.toml"
design = "designs/ddu_bank.json"

# release 1.1's bank with spare cells in free sites of its routed layout
[files]
synth = "build/ddu_bank/1_synth.v"
def = "build/spares/ddu_bank/6_final.def"
gds = "build/spares/ddu_bank/6_final.gds"

[frozen]
start = "build/ddu_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare cells and their tie cells go into free sites of release 1.1's routed bank, and their tie nets alone are routed; no cell of release 1.1 moves or changes"

# the plan's 16 clusters of 16 cells; each cluster's two tie nets are routed, and the router may move up to four
# existing nets aside to reach the cluster's pins
[[goal]]
figure = "cells_added"
min = 256
max = 256

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96

[[mode]]
name = "func"
sdc = ["constraints/ddu_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/ddu_bank.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# budgets against the band registers over the bank's north edge
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into four chains after placement; the rtl ties scan_out low"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's scan control port, part of its interface; the bank has no reset synchronizer or test clock mux of its own, and its clock gates take scan_en, so nothing inside reads it"
