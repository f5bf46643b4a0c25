include = ["signoff/caldera_lsu_1100.limits.toml", "signoff/caldera_lsu.common.toml", "signoff/caldera_lsu_1100.timing.toml"]
# The top at the 1.1 GHz grade

# Sign-off run of the bank at this grade, which gives the levels verdict and each bank its power
[vars]
bank_run = "build/signoff/lsu_bank_1100"

# Power over the workload at the grade's clock
[power]
workload = "test=workload +period_ns=0.909"
