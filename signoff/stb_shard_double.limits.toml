# Guiyang-STB shard partition, double-trigger revision: the specification's limits
kind = "block"
kit = "asap7"
cells = 47520                    # twice the shard's estimate of 22,000 with 8% more logic

[limits]
ir_drop_pct = 1.5                # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x128 = 8.0

# Clocks: scan shift first, since the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.0353]

# Outline fixed at RTL freeze for 50% utilization: 120.96 x 120.96 um
[[goal]]
figure = "die_area_um2"
max = 14632

# The revision keeps the base revision's outline and pins
[frozen]
keep = ["pins", "pin_order", "outline"]
reason = "the double-trigger revision is built in the base revision's outlines with its pin placements"
