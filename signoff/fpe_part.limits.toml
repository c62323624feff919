# Lochan-FPE force partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# Frozen outline: the square partition at 57% utilization, 1202.40 x 1202.04 um
[[goal]]
figure = "die_area_um2"
max = 1445333
