include = ["signoff/lsu_bank_1100.limits.toml", "signoff/lsu_bank.common.toml", "signoff/lsu_bank_1100.timing.toml"]

# Power and IR drop over the first March of the ring run at the 1.1 GHz grade's clock
# The mbist run cannot serve at 909 ps: its end sweep places a second start by fixed 1 ns offsets after a ring_clk edge,
# which at 909 ps land one to three cycles early, so the run fails there although its Marches pass. The ring run passes
# and holds two whole Marches. In it the BIST-active register is high from 1,788 to 4,121 ns at 909 ps (a simulation
# of the RTL with that register printed), so the window lies inside the first March.
[power]
mode = "mbist"
workload = "test=ring +period_ns=0.909"
from_ns = 1790
to_ns = 4120
