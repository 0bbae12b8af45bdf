# Channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the 15,000-cell estimate at 8 lanes

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock: 117.5 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "ch_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: cells and SRAMs at 52% of the core
[[goal]]
figure = "die_area_um2"
max = 1860000
