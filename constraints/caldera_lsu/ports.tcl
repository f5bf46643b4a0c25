# caldera_lsu port budgets

# Drive and load every port
if {![info exists driving_cell]} {
    set driving_cell BUFx4_ASAP7_75t_R
}
if {$driving_cell ne ""} {
    set_driving_cell -lib_cell $driving_cell [all_inputs]
}
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Count budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Each port group keeps its share of the clk period that the mode file names in budget_period
# (request 45%, return 50%, tile port 40%, raster 65%: 450, 500, 400 and 650 ps at 1.0 GHz, 409, 455, 364 and 591 ps at 909 ps)
set request_budget [expr {0.45 * $budget_period}]
set return_budget [expr {0.50 * $budget_period}]
set tile_budget [expr {0.40 * $budget_period}]
set raster_budget [expr {0.65 * $budget_period}]

# Request from load-store issue
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max $request_budget $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max $request_budget [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Return to the register file
set_output_delay {*}$core -max $return_budget [get_ports ret_*]
set_output_delay {*}$core -min 0 [get_ports ret_*]

# Rasterizer issue, tickets and release
set raster_inputs [get_ports -filter "direction == input" rast_*]
set raster_outputs [get_ports -filter "direction == output" rast_*]
set_input_delay {*}$core -max $raster_budget $raster_inputs
set_input_delay {*}$core -min 0 $raster_inputs
set_output_delay {*}$core -max $raster_budget $raster_outputs
set_output_delay {*}$core -min 0 $raster_outputs

# Tile port to L2
set tile_inputs [get_ports -filter "direction == input" tile_*]
set tile_outputs [get_ports -filter "direction == output" tile_*]
set_input_delay {*}$core -max $tile_budget $tile_inputs
set_input_delay {*}$core -min 0 $tile_inputs
set_output_delay {*}$core -max $tile_budget $tile_outputs
set_output_delay {*}$core -min 0 $tile_outputs

# Register ring
set_input_delay {*}$ring -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chain ends, at a share of the clk period in every mode
# The stitching gives the last chain to the ring_clk flip-flops, so its two ports are timed against ring_clk, where they get hold checks.
set scan_budget [expr {0.2 * $clk_period}]
set ring_scan_ports {scan_in[103] scan_out[103]}
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports scan_*] {
    set name [get_full_name $port]
    if {$name in $ring_scan_ports} {
        continue
    }
    if {[string match scan_in* $name]} {
        lappend core_scan_inputs $port
    } elseif {[string match scan_out* $name]} {
        lappend core_scan_outputs $port
    }
}
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Ring chain ends
set_input_delay {*}$ring -max $scan_budget [get_ports {scan_in[103]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[103]}]
set_output_delay {*}$ring -max $scan_budget [get_ports {scan_out[103]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[103]}]
