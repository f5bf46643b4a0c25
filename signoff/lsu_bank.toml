include = ["signoff/lsu_bank.limits.toml", "signoff/lsu_bank.common.toml"]
# The bank at the 1.0 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/lsu_bank/func_1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_bank/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsu_bank/mbist_1000.sdc"]

# Port budgets of the bank (Bank port budgets, Split of the cycle)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lane_in_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "lane_out_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "order_*"
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.77]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.72]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

