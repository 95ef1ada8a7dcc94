include = "signoff/ddu_bank.limits.toml"
design = "designs/ddu_bank.json"

[files]
synth = "build/ddu_bank/synth/ddu_bank.v"
def = "build/ddu_bank/final.def"
gds = "build/ddu_bank/final.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]
