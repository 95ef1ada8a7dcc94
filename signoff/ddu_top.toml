include = "signoff/ddu_top.limits.toml"
design = "design.json"

[vars]
bank_views = "build/ddu_bank/views"

[files]
synth = "build/ddu_top/synth/ddu_top.v"
def = "build/ddu_top/7_detail_place.def"
gds = "build/ddu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ddu_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ddu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddu_top.sdc"]

# the hardened bank, by the views that its own flow writes
# the scan ports outside shift: the locked limits give them a budget in shift only
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "ddu_bank"
lef = "$bank_views/ddu_bank.lef"
gds = "build/ddu_bank/final.gds"
lib = { slow = "$bank_views/ddu_bank_SS.lib", typical = "$bank_views/ddu_bank_TT.lib", fast = "$bank_views/ddu_bank_FF.lib" }
report = "build/signoff/ddu_bank/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the synchronized resets inactive while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode and changed only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_pclk.req", "u_control.u_bridge_clk.ack", "u_control.u_bridge_clk.reset_state",
        "u_control.u_bridge_pclk.far_reset_seen"]
reason = "the four-phase request and acknowledge of the register bridge, and each side's reset state, between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge_pclk.req_write", "u_control.u_bridge_pclk.req_index", "u_control.u_bridge_pclk.req_wdata",
        "u_control.u_bridge_clk.ack_rdata"]
reason = "the access and its read data are held stable while the synchronized request or acknowledge is up"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched into chains after placement"
