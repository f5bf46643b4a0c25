# The 1.1 GHz speed grade of the top: the same specification at a 909 ps core clock, each port keeping its share
# of the cycle (request 45%, return 50%, tile port 40%, raster 65%), the ring and scan shift as at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 32000                   # ceiling, twice the 16,000-cell spine estimate

[limits]
ir_drop_pct = 2.0               # top share of the 3% static IR limit, bumps to bank pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                   # targets hold at SS, 0.63 V, 100 C

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]       # MBIST runs at full speed
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# shares of the clk period: 409, 455, 364 and 591 ps at 909 ps
[[timing.port]]
name = "req_*"
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ret_*"
modes = ["func", "mbist"]
output_pct = [0, 50]

[[timing.port]]
name = "tile_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "rast_*"
modes = ["func", "mbist"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.0]

# conflict-free quads completed per 1,000 cycles
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1000

# cycles from acceptance to return of an uncontended load
[[goal]]
figure = "bench_load_latency_max"
max = 8

# March C- on all 32 macros at once
[[goal]]
figure = "bench_mbist_cycles"
max = 2999

# outline at RTL freeze: four banks at 54% starting utilization around the spine (88,784 um2 measured); the grade keeps it
[[goal]]
figure = "die_area_um2"
max = 88800
