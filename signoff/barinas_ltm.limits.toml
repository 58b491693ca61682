# Barinas-LTM sign-off limits, from the block specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stream ports; both neighbours abut
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# solve time: under 48,000 / LANES cycles
[[goal]]
figure = "solve_lane_cycles"
value = "bench_solve_cycles * bench_lanes"
max = 47999

# pixel-to-gain latency without back-pressure
[[goal]]
figure = "bench_pixel_latency"
max = 16

# outline at RTL freeze: 53% utilization at 5:1 gives a die of 464.4 x 92.88 um
[[goal]]
figure = "die_area_um2"
max = 43134
