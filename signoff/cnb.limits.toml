kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 8

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "projection_cycles_at_4_lanes"
value = "bench_max_projection_cycles * bench_lanes / 4"
max = 160

[[goal]]
figure = "iteration_cycles_at_4_lanes"
value = "bench_max_iteration_cycles * bench_lanes / 4"
max = 5600

# Outline fixed at the release 1.3 RTL freeze: die 215.514 x 165.000 um (core 213.354 x 162.840 um, 54% starting utilization).
[[goal]]
figure = "die_area_um2"
min = 35559.6
max = 35560.1
