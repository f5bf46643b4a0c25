include = "signoff/lsu_bank.toml"

# Power and IR drop over the March
# The window runs from the MBIST start written over the ring to the done seen there, 2,615 ns around the 2,560-cycle March.
# Run with --only power,ir,lvs: the top takes a bank's power only from a run that has judged the bank's GDS.
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_done_ns"
