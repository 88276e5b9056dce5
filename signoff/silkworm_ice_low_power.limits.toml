# Silkworm-ICE low-power revision: limits of the compact derivative (the specification's
# Targets, the core clock at 983.04 MHz, the smaller outline at 1.4:1) and a power bar

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; the bar is twice that
cells = 100000

# The block's share of the 3% a rail; the baseband top takes the other 1.5%
# (specification, Power grid)
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis takes the macros at full rate
[power.macro_mw]
fakeram_256x128 = 2.0
fakeregfile_128x64 = 1.0

# Core clock: 1 / 983.04 MHz = 1.0172526 ns. The bar sits 0.007 ps above it so that
# an SDC period of 1017.25 ps compares cleanly after unit conversion.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01726
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream budgets hold in both directions, tready included
[[timing.port]]
name = ["srs_*"]
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["wht_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register port, on the config clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_whiten_cycles_per_vector"
max = 68

[[goal]]
figure = "bench_srs_stall_cycles"
max = 0

[[goal]]
figure = "cov_lane_cycles_per_symbol"
value = "bench_cov_cycles_per_symbol * bench_cov_lanes"
max = 9248

# Outline of the derivative: at most 25,000 um2 (about 62% starting utilization,
# 12% below the 28,453 um2 of release 1.x) at 1.4:1, so the width and height
# are bounded too
[[goal]]
figure = "die_area_um2"
max = 25000

[[goal]]
figure = "die_width_um"
min = 183.4
max = 187.2

[[goal]]
figure = "die_height_um"
min = 131.0
max = 133.7

# Power on the testbench's workload at the signed-off period, at most 33.0 mW
# (35% below the compact derivative's 50.97 mW)
[[goal]]
figure = "power_mw"
max = 33.0
