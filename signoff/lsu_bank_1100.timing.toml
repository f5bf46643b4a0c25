# Modes, port budgets and grade-bound faults of lsu_bank at the 1.1 GHz grade, included by lsu_bank_1100.toml and
# lsu_bank_1100_mbist.toml

[[mode]]
name = "func"
sdc = ["constraints/lsu_bank/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsu_bank/mbist_1100.sdc"]

# Port budgets of the bank at 909 ps: the period less 30 ps of setup uncertainty less the bank's fixed share
# (Bank port budgets, Split of the cycle)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_in_*"
input_ns = [0.0, 0.629]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "lane_out_*"
input_ns = [0.0, 0.629]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "order_*"
input_ns = [0.0, 0.609]
output_ns = [0.0, 0.659]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.629]
output_ns = [0.0, 0.679]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.629]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 30]
output_pct = [0, 30]

