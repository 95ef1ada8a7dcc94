include = "signoff/ddu_top.limits.toml"
design = "build/rev4/src/design.json"

[vars]
bank_views = "build/spares/ddu_bank/views"

# the top laid out from revision 4's rtl, with spare cells in free sites of its routed layout, and the spared bank
[files]
synth = "build/ddu_top/synth/ddu_top.v"
def = "build/spares/ddu_top/15_final.def"
gds = "build/spares/ddu_top/15_final.gds"

[frozen]
start = "build/ddu_top/15_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "spare cells and their tie cells go into free sites of the routed top, and their tie nets alone are routed; no cell of the routed top moves or changes"

# the plan's 49 clusters of 16 cells; each cluster's two tie nets are routed, and the router may move up to four
# existing nets aside to reach the cluster's pins
[[goal]]
figure = "cells_added"
min = 784
max = 784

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
max = 294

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
gds = "build/spares/ddu_bank/6_final.gds"
lib = { slow = "$bank_views/ddu_bank_SS.lib", typical = "$bank_views/ddu_bank_TT.lib", fast = "$bank_views/ddu_bank_FF.lib" }
report = "build/signoff/ddu_bank_spares/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["m_axi_awid*", "m_axi_awlen*", "m_axi_awsize*", "m_axi_awburst*", "m_axi_awlock", "m_axi_awcache*",
         "m_axi_awprot*", "m_axi_awqos*", "m_axi_wlast"]
reason = "the fixed fields of the one-beat INCR write that the interface gives for every new key: ID 0, one beat of 16 bytes, normal non-secure bufferable access"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "m_axi_bid*", "m_axi_bresp[0]"]
reason = "the byte offset of a word access, the write response ID of the single ID in use, and the bit that tells OKAY from EXOKAY and SLVERR from DECERR, which are treated alike"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode and changed only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge_pclk.req", "u_control.u_bridge_clk.ack", "u_control.u_bridge_clk.reset_state",
        "u_control.u_bridge_pclk.u_far_reset_sync.q"]
reason = "the four-phase request and acknowledge of the register bridge, and each side's reset state, between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_slave.request_write", "u_control.u_apb_slave.request_index", "u_control.u_apb_slave.request_wdata",
        "u_control.u_bridge_clk.ack_rdata"]
reason = "the access and its read data are held stable while the synchronized request or acknowledge is up"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched into chains after placement"
