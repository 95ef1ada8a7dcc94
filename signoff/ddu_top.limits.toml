# Geirrod-DDU top (ddu_top): limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_128x64 = 1.2

[timing]
max_delay_ns = 0.941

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

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west: parser field stream
[[timing.port]]
name = "fld_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# west to east: payload bus
[[timing.port]]
name = "pay_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# east: patch stream
[[timing.port]]
name = "pat_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]

# north: AXI4 write
[[timing.port]]
name = "m_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

# south: APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift at 100 MHz: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_fields_per_kcycle"
min = 900

[[goal]]
figure = "bench_hit_latency_cycles"
max = 20

[[goal]]
figure = "bench_mbist_cycles"
max = 15000

# outline of the assembled block: banks at 54%, top logic at 46%, the band sized by its wires; declared at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 110000
