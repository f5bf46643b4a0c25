include = "signoff/caldera_lsu.toml"

# Power and IR drop over the March, each bank at its MBIST-mode power
# The window runs from the MBIST start written over the ring to the done seen there, 2,615 ns around the 2,560-cycle March.
# Run with -D bank_run=build/signoff/lsu_bank_mbist, or the banks count with their functional power.
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
