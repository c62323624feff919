# Lochan-FPE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "axil_clk"
modes = ["func", "bist"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func", "bist"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "jtag_tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "jtag_tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "jtag_tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_terms_per_kcycle"
min = 3800

# Frozen outline: 3908.80 x 2792.00 um at 1.4:1, from the partition's frozen outline
[[goal]]
figure = "die_area_um2"
max = 10913370
