include = "signoff/caldera_lsu.limits.toml"
design = "design.json"

[files]
synth = "build/caldera_lsu/synth/caldera_lsu.v"
def = "build/caldera_lsu/final/caldera_lsu.def"
gds = "build/caldera_lsu/final/caldera_lsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/caldera_lsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caldera_lsu/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/caldera_lsu/mbist.sdc"]

# Port budgets in shift mode, as in functional mode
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

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "lsu_bank"
lef = "build/lsu_bank/views/lsu_bank.lef"
gds = "build/lsu_bank/final/lsu_bank.gds"
lib = { slow = "build/lsu_bank/views/lsu_bank_SS.lib", typical = "build/lsu_bank/views/lsu_bank_TT.lib", fast = "build/lsu_bank/views/lsu_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out_n = scan_mode ? rst_in_n : rst_sync_n;"]
reason = "scan_mode is held at 0 in functional runs; the reset bypass serves scan test only"

[[coverage.exclude]]
module = "bist_collar"
text = ["end else if (bist_check && mismatch) begin"]
reason = "the testbench's macro model never fails, so no March read mismatches; the project's MBIST netlist check injects the fault"

[[coverage.exclude]]
module = "reg_ring"
text = ["end else if (!ack_sync) begin"]
reason = "the ring master waits for each response, so the acknowledge of the previous access has fallen before the next packet arrives"

[[coverage.exclude]]
module = "reg_ring"
text = ["default: begin"]
reason = "node_state_q has five encoded states, and codes 5 to 7 are never loaded"
