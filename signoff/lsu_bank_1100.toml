include = ["signoff/lsu_bank_1100.limits.toml", "signoff/lsu_bank.common.toml", "signoff/lsu_bank_1100.timing.toml"]
# The bank at the 1.1 GHz grade

# Power over the workload at the grade's clock
[power]
workload = "test=workload +period_ns=0.909"
