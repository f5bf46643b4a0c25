include = "signoff/caldera_lsu.toml"

# Power and IR drop over the March, each bank at its MBIST-mode power
# The window runs from the MBIST start written over the ring to the done seen there, 2,615 ns around the 2,560-cycle March.
# The run's stuck macro bit acts from 4,000 to 6,700 ns, on its second March, so this first March is clean.
# Run with -D bank_run=build/signoff/lsu_bank_mbist, or the banks count with their functional power.
[power]
mode = "mbist"
workload = "test=mbist,ram_fault=u_bank0.u_ram0.u_macro,ram_fault_bit=9,ram_fault_ns=4000_6700"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
