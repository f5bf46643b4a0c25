include = ["signoff/caldera_lsu_1100.limits.toml", "signoff/caldera_lsu.common.toml", "signoff/caldera_lsu_1100.timing.toml"]

# Sign-off run of the bank in MBIST mode at this grade, which gives each bank its power
[vars]
bank_run = "build/signoff/lsu_bank_1100_mbist"

# Power and IR drop over the March at the 1.1 GHz grade's clock, each bank at its MBIST-mode power
# The window runs from the MBIST start written over the ring to the done seen there, 2,400 ns around the 2,560-cycle March at 909 ps.
# The run's stuck macro bit acts from 4,000 to 6,700 ns, on its second March, so this first March is clean.
[power]
mode = "mbist"
workload = "test=mbist,ram_fault=u_bank0.u_ram0.u_macro,ram_fault_bit=9,ram_fault_ns=4000_6700 +period_ns=0.909"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
