# Remosaic engine targets from the specification

kind = "block"
kit = "asap7"
cells = 168000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.8

[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline fixed at RTL freeze: die 474.34 x 355.59 um, core 4:3 at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 168600
max = 168700
