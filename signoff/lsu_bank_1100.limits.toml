# The 1.1 GHz speed grade of the bank: the same specification at a 909 ps core clock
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
macro_mw.fakeram_256x64 = 3.85  # each macro accessed every cycle: 3.5 mW at 1.0 GHz, the same energy an access at 1.1 GHz

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]       # MBIST runs at full speed
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 54% starting utilization, about 1:2 (15,922 um2 measured); the grade keeps it
[[goal]]
figure = "die_area_um2"
max = 15930
