include = ["signoff/lsu_bank_1100.limits.toml", "signoff/lsu_bank.common.toml", "signoff/lsu_bank_1100.timing.toml"]

# Power and IR drop over the March at the 1.1 GHz grade's clock
# The window runs from the MBIST start written over the ring to the done seen there, 2,400 ns around the 2,560-cycle March at 909 ps.
# The run's stuck macro bit acts from 4,000 to 6,700 ns, on its second March, so this first March is clean.
# Run with --only power,ir,lvs: the top takes a bank's power only from a run that has judged the bank's GDS.
[power]
mode = "mbist"
workload = "test=mbist,ram_fault=u_bank0.u_ram0.u_macro,ram_fault_bit=9,ram_fault_ns=4000_6700 +period_ns=0.909"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
