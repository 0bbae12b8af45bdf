# Acquisition top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Channel clocks: 117.5 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "ch_clk*"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

# Display clock: 100 MHz
[[timing.clock]]
name = "disp_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# APB clock: 50 MHz
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample ports from the ADC deserializers
[[timing.port]]
name = "smp*"
modes = ["func"]
input_ns = [0.0, 3.8]

# AXI4-Stream on disp_clk
[[timing.port]]
name = "axis_t*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained acquisition rate of one channel: 8 lanes at 117.5 MHz
[[goal]]
figure = "bench_channel_msps"
min = 940

# Outline at RTL freeze: four partitions in a row with 30 um channels, the south strip and the north band
[[goal]]
figure = "die_area_um2"
max = 9600000
