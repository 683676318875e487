# Frontier expansion unit, 1.1 GHz speed grade: the specification's limits for sign-off.
# Same function, outline, pins and port budgets as the 1.0 GHz grade; core clock 909 ps,
# bus clock divided by two from it, macro power scaled with the clock.
kind = "block"
kit = "asap7"

# Planned size, as a ceiling at twice the estimate of 50,000 cells
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 3 and 5 mW per macro at 1.0 GHz, scaled to 1.1 GHz
[power]
macro_mw = { fakeram_256x64 = 3.3, fakeram_256x128 = 5.5 }

# Clocks
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode: the neighbours' delays do not scale with the grade
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ri_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["seg_*", "fr_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and fixed latencies, from the testbench's FIGURE lines
[[goal]]
figure = "bench_updates_per_cycle"
min = 3.0

[[goal]]
figure = "bench_remote_latency_cycles"
max = 7

[[goal]]
figure = "bench_sweep_latency_cycles"
max = 6

# Outline of the 1.0 GHz grade, so that either grade fits the same tile
[[goal]]
figure = "die_width_um"
min = 180.79
max = 180.80

[[goal]]
figure = "die_height_um"
min = 250.55
max = 250.57

[[goal]]
figure = "die_area_um2"
min = 45290
max = 45310
