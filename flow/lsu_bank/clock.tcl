# lsu_bank clock tree

load_stage place $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, since the kit's default clock resistance is nearly three times that layer's
set_wire_rc -clock -layer M5

# Build the tree, copying clock gates whose registers lie far apart and sizing them, in RVT and LVT only
# Each macro hangs on a clock gate of its own, which the tree reaches as it does the registers' gates.
unset_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clone_clock_gates \
    {*}$::env(PNR_CTS_ARGS)
set_dont_use {ICG*}
detailed_placement
report_clock_skew

# Restitch the scan chains by clock leaf, then repair the slew and load of their new links
source [file join $flow_root scripts scan_reorder.tcl]
set chain_lengths [scan_reorder scan_in scan_out left 0 $scan_chains]
puts "scan: chain lengths [dict values $chain_lengths]"
estimate_parasitics -placement
repair_design
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# Repair setup, then hold at both corners, then legalize the new cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage clock
save_stage clock
