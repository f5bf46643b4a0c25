# Modes, port budgets and grade-bound faults of caldera_lsu at the 1.1 GHz grade, included by caldera_lsu_1100.toml and
# caldera_lsu_1100_mbist.toml

[[mode]]
name = "func"
sdc = ["constraints/caldera_lsu/func_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caldera_lsu/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/caldera_lsu/mbist_1100.sdc"]

# Port budgets in shift mode, as in functional mode at the 1.0 GHz grade
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports at 20% of the clk period (181.8 ps), in ns, since the ring chain's ends count from ring_clk
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.1818]
output_ns = [0.0, 0.1818]

# Bad inputs of the flat timing check at this grade
# The tight case sources the functional SDC, so only its uncertainty is added to that file.
[[fault]]
name = "flat_tight_uncertainty"
build = '''sh -c "grep '^set_clock_uncertainty' tests/cases/flat_tight.sdc | cat constraints/caldera_lsu/func_1100.sdc - > constraints/caldera_lsu/func_1100.sdc.new && mv constraints/caldera_lsu/func_1100.sdc.new constraints/caldera_lsu/func_1100.sdc"'''
command = "make check-flat-timing GRADE=1100 CHECK_BUILD=build/faults"
says = "FLAT TIMING FAIL"
needs = ["build/caldera_lsu/final/caldera_lsu.v", "build/lsu_bank/final/lsu_bank.v",
         "build/caldera_lsu/views/caldera_lsu_SS.spef", "build/caldera_lsu/views/caldera_lsu_FF.spef",
         "build/lsu_bank/views/lsu_bank_SS.spef", "build/lsu_bank/views/lsu_bank_FF.spef"]
release = true

[[fault]]
name = "flat_clock_gate_cut"
build = "sh -c 'python3 tests/cases/flat_cut_gate.py build/caldera_lsu/final/caldera_lsu.v -o build/caldera_lsu/final/caldera_lsu.cut.v && mv build/caldera_lsu/final/caldera_lsu.cut.v build/caldera_lsu/final/caldera_lsu.v'"
command = "make check-flat-timing GRADE=1100 CHECK_BUILD=build/faults"
says = "FLAT TIMING FAIL"
needs = ["build/caldera_lsu/final/caldera_lsu.v", "build/lsu_bank/final/lsu_bank.v",
         "build/caldera_lsu/views/caldera_lsu_SS.spef", "build/caldera_lsu/views/caldera_lsu_FF.spef",
         "build/lsu_bank/views/lsu_bank_SS.spef", "build/lsu_bank/views/lsu_bank_FF.spef"]
release = true

# The old naming of the spine's entry net, which carried its buffer's name and was misread by the sign-off timer
[[fault]]
name = "flat_net_named_as_driver"
build = "python3 tests/cases/flat_net_named_as_driver.py build/caldera_lsu/final/caldera_lsu.v build/caldera_lsu/views/caldera_lsu_SS.spef build/caldera_lsu/views/caldera_lsu_FF.spef"
command = "make check-flat-timing GRADE=1100 CHECK_BUILD=build/faults"
says = "nets carry the name of a cell"
needs = ["build/caldera_lsu/final/caldera_lsu.v", "build/lsu_bank/final/lsu_bank.v",
         "build/caldera_lsu/views/caldera_lsu_SS.spef", "build/caldera_lsu/views/caldera_lsu_FF.spef",
         "build/lsu_bank/views/lsu_bank_SS.spef", "build/lsu_bank/views/lsu_bank_FF.spef"]
release = true
