include = "signoff/ddu_bank.limits.toml"
design = "designs/ddu_bank.json"

[files]
synth = "build/ddu_bank/1_synth.v"
def = "build/ddu_bank/6_final.def"
gds = "build/ddu_bank/6_final.gds"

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
