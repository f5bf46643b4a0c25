kind = "block"
kit = "asap7"
cells = 48000                   # ceiling, twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.0               # bank share of the 3% static IR limit

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                   # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 3.5   # each macro accessed every cycle

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 54% starting utilization, about 1:2 (15,922 um2 measured)
[[goal]]
figure = "die_area_um2"
max = 15930
