# lsu_bank port budgets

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
set outside [at_mean_arrival clk]

# The spine's share of each path across the bank pins: the period that the mode file names in budget_period, less the
# setup uncertainty (30 ps), less the bank's fixed share (Bank port budgets, Split of the cycle)
set spine_share [expr {$budget_period - 30}]

# Lanes from the crossbar
set lane_inputs [get_ports -filter "direction == input" lane_*]
set_input_delay {*}$outside -max [expr {$spine_share - 250}] $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Results and lane credits to the spine
set lane_outputs [get_ports -filter "direction == output" lane_*]
set_output_delay {*}$outside -max [expr {$spine_share - 220}] $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Issue and release events
set order_inputs [get_ports -filter "direction == input" order_*]
set_input_delay {*}$outside -max [expr {$spine_share - 270}] $order_inputs
set_input_delay {*}$outside -min 0 $order_inputs

# Tickets, issue credits and the error flag
set order_outputs [get_ports -filter "direction == output" order_*]
set_output_delay {*}$outside -max [expr {$spine_share - 220}] $order_outputs
set_output_delay {*}$outside -min 0 $order_outputs

# March controls from the MBIST controller
set bist_inputs [get_ports -filter "direction == input" bist_*]
set_input_delay {*}$outside -max [expr {$spine_share - 250}] $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs

# Fail flags and drain status
set bist_outputs [get_ports -filter "direction == output" bist_*]
set_output_delay {*}$outside -max [expr {$spine_share - 200}] $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Logic reset, already synchronized in the spine
set_input_delay {*}$outside -max [expr {$spine_share - 250}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends, at a share of the period in every mode
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
