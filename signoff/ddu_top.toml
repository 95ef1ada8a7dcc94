include = "signoff/ddu_top.limits.toml"
design = "design.json"

[files]
synth = "build/ddu_top/synth/ddu_top.v"
def = "build/ddu_top/final.def"
gds = "build/ddu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddu_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/ddu_top.sdc"]
vars = { SIGNOFF_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/ddu_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]
