# caldera_lsu clock trees

load_stage place $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, since the kit's default clock resistance is nearly three times that layer's
set_wire_rc -clock -layer M5

# Build both trees, with each bank's clock pin balanced by the insertion delay of its timing view
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    {*}$::env(PNR_CTS_ARGS)
estimate_parasitics -placement

# Delay each bank's clock until its registers meet the spine's on average as nearly as both corners allow
set bank_latencies {}
foreach {corner tag} {slow SS fast FF} {
    dict set bank_latencies $corner [block_view_latency [string map [list @ $tag] [lindex $block_libs 0]] clk]
}
puts "clock: bank registers behind the bank's clock pin by $bank_latencies ps"
delay_block_clocks lsu_bank clk $bank_delay_buffer $bank_latencies
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_block_clock_arrivals lsu_bank clk

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Repair setup, then hold at both corners, then legalize the new cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_block_clock_arrivals lsu_bank clk
report_stage clock
save_stage clock
