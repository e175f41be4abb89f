# Lorandite-DMC: the specification's limits for the block dmc (one level, flat).
# Modes: func (full rate), safe (both roots on clk_safe), shift (scan shift on clk_scan).
# Clocks are named as their source ports. Every entry names its modes, since the first match binds.

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 instances

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # the grid uses TopMetal1 and TopMetal2

# Clocks. In safe mode every clock carries the safe-mode setup uncertainty.
[[timing.clock]]
name = ["*"]
modes = ["safe"]
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core_src"]
modes = ["func", "safe", "shift"]
period_ns = 7.1429                 # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_mem_src"]
modes = ["func", "safe", "shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_safe"]
modes = ["func", "safe", "shift"]
period_ns = 20.0                   # 50 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_scan"]
modes = ["func", "safe", "shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.6]

# Ports. PHY side on the south edge.
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["phy_*"]
modes = ["safe"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Request ports on the north edge.
[[timing.port]]
name = ["p0_*", "p1_*", "p2_*", "p3_*"]
modes = ["func", "safe"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Scan ports: 40% of the period of their clock, in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "safe", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In scan shift every other port is held to the scan ports' budget too.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads.
[[timing.port]]
name = ["phy_*"]
modes = ["func", "safe", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "safe", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: a stream of 64-byte reads over two banks, refresh included, in memory clocks per request.
[[goal]]
figure = "bench_read64_interval_clocks"
max = 18.0

# Outline, fixed at RTL freeze: 2262.24 x 1508.22 um, the 1.5:1 rectangle that the starting
# utilization of 53% gives.
[[goal]]
figure = "die_area_um2"
max = 3412000
