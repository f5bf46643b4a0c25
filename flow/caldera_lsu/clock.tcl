# caldera_lsu clock trees

load_stage place $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, since the kit's default clock resistance is nearly three times that layer's
set_wire_rc -clock -layer M5

# Take the banks' clock pins off the clock net, to feed them from the tree once it is built
set block [ord::get_db_block]
set bank_clocks [detach_macro_clocks lsu_bank clk]

# Find the spine between the bank columns and the span of its registers
set unit [$block getDbUnitsPerMicron]
set spine_west 0
set spine_east [expr {[[$block getDieArea] xMax] / double($unit)}]
foreach inst [get_cells -filter "ref_name == lsu_bank"] {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    if {[$box xMin] == 0} {
        set spine_west [expr {max($spine_west, [$box xMax] / double($unit))}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin] / double($unit))}]
    }
}
set spine_x [expr {($spine_west + $spine_east) / 2.0}]
set clock_net [$block findNet clk]
set sink_heights [lsort -real [lmap iterm [net_input_pins $clock_net] {expr {[lindex [pin_centre $iterm] 1] / double($unit)}}]]
set span_low [lindex $sink_heights [expr {[llength $sink_heights] / 100}]]
set span_high [lindex $sink_heights end-[expr {[llength $sink_heights] / 100}]]
puts [format "clock: spine from x %.1f to %.1f um, registers from y %.1f to %.1f um" $spine_west $spine_east $span_low $span_high]

# Put the taps at equal heights over the registers, each in the middle of its share of the span
set tap_pitch [expr {($span_high - $span_low) / $spine_taps}]
set tap_heights {}
for {set index 0} {$index < $spine_taps} {incr index} {
    lappend tap_heights [expr {$span_low + ($index + 0.5) * $tap_pitch}]
}

# Build the spine's tree, and drive its top node from an entry buffer where the trunk from the clock pin meets the spine
lassign [build_spine_tree spine_clock $spine_x $tap_heights $spine_node_buffer $spine_tap_buffer] top_node tap_nets
set clock_pin_y [expr {[lindex [pin_centre [lindex [$clock_net getBTerms] 0]] 1] / double($unit)}]
lassign [clock_buffer_at spine_clock_entry $spine_node_buffer [expr {$spine_west + 2.0}] $clock_pin_y] entry trunk_net
[$top_node findITerm A] connect $trunk_net
hang_on_taps $clock_net $tap_nets
[$entry findITerm A] connect $clock_net
set spine_cells [lmap inst [$block getInsts] {expr {[string match spine_clock* [$inst getName]] ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $spine_cells]
set tap_names [lmap net $tap_nets {$net getName}]
set spine_nets [lmap inst $spine_cells {
    set net [[[$block findInst $inst] findITerm Y] getNet]
    expr {[$net getName] in $tap_names ? [continue] : [$net getName]}
}]
set_dont_touch [get_nets $spine_nets]
detailed_placement
estimate_parasitics -placement

# Build the tree from the tap, copying clock gates whose registers lie far apart and sizing them, in RVT and LVT only
unset_dont_use {ICG*_ASAP7_75t_R ICG*_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clone_clock_gates {*}$::env(PNR_CTS_ARGS)
set_dont_use {ICG*}
unset_dont_touch [get_nets $spine_nets]

# Drive the entry buffer straight from the clock pin, without the root buffer that the tree builder put on the pin's net
drop_port_root_buffer clk spine_clock_entry
estimate_parasitics -placement

# Feed each bank from the trunk, the earliest point in the spine, and delay it until its registers meet the spine's on average
set bank_latencies {}
foreach {corner tag} {slow SS fast FF} {
    dict set bank_latencies $corner [block_view_latency [string map [list @ $tag] [lindex $block_libs 0]] clk]
}
puts "clock: bank registers behind the bank's clock pin by $bank_latencies ps"
feed_block_clocks $bank_clocks $trunk_net $bank_feed_buffer
estimate_parasitics -placement
delay_block_clocks lsu_bank clk $bank_delay_buffer $bank_latencies
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_block_clock_arrivals lsu_bank clk

# Restitch the spine's scan chains by clock leaf, then repair the slew and load of their new links
source [file join $flow_root scripts scan_reorder.tcl]
set spine_chains [expr {[llength [get_ports scan_in*]] - $spine_chain_first}]
set chain_lengths [scan_reorder scan_in scan_out bottom $spine_chain_first $spine_chains $sync_first_stage]
puts "scan: chain lengths [dict values $chain_lengths]"
estimate_parasitics -placement
repair_design
detailed_placement

# Read the constraints again, so that port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
add_corner_input_holds



# Repair setup, then hold at both corners, then legalize the new cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_block_clock_arrivals lsu_bank clk
report_stage clock
save_stage clock
