# Frontier expansion unit, tape-out base of the power-recovered 1.0 GHz layout: the
# specification's limits for sign-off. Same function, clocks, outline, pins and port budgets
# as the power-recovered layout, with spare cells for metal-only changes inside its power and area.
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

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# Clocks
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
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

# Outline, frozen with the RTL from 52% starting utilization at 1.4:1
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

# Power and area of the standard cells, spare cells included: at least 10% and 4% below release 1.1
# (26.85 mW of logic power at the workload's activity, 9,759 um2 of cell area)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 24.2

[[goal]]
figure = "cell_area_um2"
max = 9370
