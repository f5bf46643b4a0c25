# caldera_lsu placement

load_stage pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# Place for wire length, to give the chains their order
global_placement -density $place_density

# Stitch the spine's chains from the south edge on every scan port above the banks' own, one clock a chain
source [file join $flow_root scripts scan_stitch.tcl]
set spine_chains [expr {[llength [get_ports scan_in*]] - $spine_chain_first}]
set chain_plan [scan_share_chains {clk ring_clk} $spine_chain_first $spine_chains]
set chain_lengths [scan_stitch scan_in scan_out bottom $chain_plan $sync_first_stage]
puts "scan: chain lengths [dict values $chain_lengths]"

# Place again for timing, with the chains in
global_placement -timing_driven -density $place_density

# Put a buffer on every port, then repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
check_flow_constraints $bounded_inputs
report_stage place
save_stage place
