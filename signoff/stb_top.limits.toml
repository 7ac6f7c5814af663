# Guiyang-STB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 18000                    # twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 1.5                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Port budgets in the func mode
[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency from the top testbench's workload
[[goal]]
figure = "bench_updates_per_kcycle"
min = 1000

[[goal]]
figure = "bench_orders_per_kcycle"
min = 1000

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 18

# Bounding box of the L fixed at RTL freeze: 398.304 x 265.680 um
[[goal]]
figure = "die_area_um2"
max = 105822
