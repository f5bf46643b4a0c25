# Timing ECO on the routed block

# Worst setup slack at one end
proc end_setup_slack {endpoint} {
    return [get_property [find_timing_paths -to $endpoint -path_delay max] slack]
}

# Setup margin of one path: the port margin for a path from an input port, else the margin
proc path_margin {end margin port_margin} {
    set start [get_full_name [get_property $end startpoint]]
    if {[string first / $start] < 0 && [llength [get_ports -quiet -filter "direction == input" $start]] == 1} {
        return $port_margin
    }
    return $margin
}

# Worst setup path of each end that lies under its own margin
proc ends_under_margin {margin port_margin} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max [expr {max($margin, $port_margin)}] -group_path_count 100000 \
        -endpoint_path_count 1] {
        if {[get_property $end slack] < [path_margin $end $margin $port_margin]} {
            lappend ends $end
        }
    }
    return $ends
}

# Sum of what the setup ends lack of their margins
proc setup_shortfall {margin port_margin} {
    set sum 0.0
    foreach end [ends_under_margin $margin $port_margin] {
        set sum [expr {$sum + [path_margin $end $margin $port_margin] - [get_property $end slack]}]
    }
    return $sum
}

# Sum of what the hold ends lack of the hold margin
proc hold_shortfall {margin} {
    set sum 0.0
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
        set sum [expr {$sum + $margin - [get_property $end slack]}]
    }
    return $sum
}

# Take a clock gate whose enable misses the setup margin from RVT to the LVT cell of the same size, whose enable setup
# time at SS is about 30 ps shorter (ICGx5p33DC: 123 against 93 ps at the slews of the top's raster issue gate), where
# the end gains, no setup end falls further under the margin in sum and no hold end further under the hold margin in
# sum. The tree builder sizes each gate in the flavour of the RTL's cell, RVT; a raster input into such a gate missed
# setup by 5 ps in the flat timing at 909 ps, whose port budgets count from a bank register clocked 8 ps later than
# the top's own reference (run P18).
proc swap_gate_flavour {margin port_margin hold_margin} {
    set swapped 0
    foreach end [ends_under_margin $margin $port_margin] {
        set endpoint [get_property $end endpoint]
        set cell [get_cells -quiet -of_objects $endpoint]
        if {[llength $cell] != 1 || [get_name $endpoint] ne "ENA"
            || ![regexp {^(ICG\w+_ASAP7_75t_)R$} [get_property $cell ref_name] -> stem]} {
            continue
        }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set slack [end_setup_slack $endpoint]
        set setup_short [setup_shortfall $margin $port_margin]
        set hold_short [hold_shortfall $hold_margin]
        replace_cell $cell [get_lib_cells */${stem}L]
        set trial [end_setup_slack $endpoint]
        if {$trial > $slack + 0.5 && [setup_shortfall $margin $port_margin] < $setup_short
            && [hold_shortfall $hold_margin] <= $hold_short} {
            [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
            incr swapped
            puts [format "eco: %s %s -> %sL, setup at its enable %.1f -> %.1f ps" $name $master $stem $slack $trial]
        } else {
            replace_cell $cell [get_lib_cells */$master]
        }
    }
    return $swapped
}

# Size up the buffers on each path that still misses the setup margin after the repair, from the start of the path:
# each buffer takes the drive of sizes up to BUFx6f, in its own threshold flavour, that leaves the end the most setup
# slack, where the path keeps the hold margin, every other load of the buffer's input net keeps its setup slack or the
# margin, no load of that net takes a higher slew within 5% of the slew limit (the sign-off read such a slew 2% above
# the flow, run P18), and no pin or net goes over its slew or capacitance limit. The repair can leave such an end
# alone while the design's worst end, elsewhere, does not move: at the top an input's chain of BUFx2 slew buffers on a
# long wire stayed 5 ps above setup in the flow and missed it by 1 ps at sign-off, which times ports from another
# reference register and reads the routed wires slower (run P18).
proc size_path_buffers {margin port_margin hold_margin} {
    global dont_use_cells
    set block [ord::get_db_block]
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f}
    set resized 0
    # The kit's one default limit, as no constraint sets another
    set slew_bound [expr {0.95 * [sta::max_slew_check_limit]}]
    foreach end [ends_under_margin $margin $port_margin] {
        set endpoint [get_property $end endpoint]
        set end_name [get_full_name $endpoint]
        set target [path_margin $end $margin $port_margin]
        set buffers {}
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] == 1 && [get_property $pin direction] eq "output"
                && [regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [get_property $cell ref_name] -> size flavour]
                && [lsearch -exact $sizes $size] >= 0 && ![[$block findInst [get_full_name $cell]] isDoNotTouch]} {
                lappend buffers [get_full_name $cell]
            }
        }
        foreach name $buffers {
            set slack [end_setup_slack $endpoint]
            if {$slack >= $target} {
                break
            }
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size flavour
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            # Other loads of the net that drives the buffer, whose setup slack the larger input must keep
            set others {}
            set loads {}
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == input"] {
                lappend loads [list $load [get_property $load slew_max]]
                if {[get_full_name $load] ne [get_full_name $input]} {
                    lappend others [list $load [get_property $load slack_max]]
                }
            }
            set slews [sta::max_slew_violation_count]
            set caps [sta::max_capacitance_violation_count]
            set best_master $master
            set best_slack $slack
            foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
                set candidate [get_lib_cells -quiet */${bigger}$flavour]
                if {[llength $candidate] == 0 || [lsearch -glob $dont_use_cells ${bigger}$flavour] >= 0} {
                    continue
                }
                replace_cell $cell $candidate
                set trial [end_setup_slack $endpoint]
                set kept [expr {[get_property $output slack_min] >= $hold_margin
                    && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps}]
                foreach other $others {
                    lassign $other load before
                    if {[get_property $load slack_max] < min($before, $target)} {
                        set kept 0
                    }
                }
                foreach load_slew $loads {
                    lassign $load_slew load before
                    set after [get_property $load slew_max]
                    if {$after > $before && $after > $slew_bound} {
                        set kept 0
                    }
                }
                if {$kept && $trial > $best_slack + 0.5} {
                    set best_master ${bigger}$flavour
                    set best_slack $trial
                }
            }
            replace_cell $cell [get_lib_cells */$best_master]
            if {$best_master ne $master} {
                # Free the cell, locked with the others before the repair, so that legalization can make room for it
                [$block findInst $name] setPlacementStatus PLACED
                incr resized
                puts [format "eco: %s %s -> %s, setup at %s %.1f -> %.1f ps" $name $master $best_master \
                    $end_name $slack $best_slack]
            }
        }
    }
    return $resized
}

# A block without a margin of its own for paths from its inputs keeps the setup margin there
if {![info exists eco_port_setup_margin]} {
    set eco_port_setup_margin $eco_setup_margin
}

load_stage route $flow_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
adjust_routing_layers $layer_adjustments

# Open an incremental route first, then time the routed wires, since opening it drops the parasitics
remove_fillers
global_route -start_incremental
extract_routed eco_start
add_corner_input_holds
report_stage eco_start
set before [list [worst_slack -max] [worst_slack -min]]
set slew_misses [sta::max_slew_violation_count]
puts [format "eco: starting at setup %.1f ps, hold %.1f ps, %d pins over their slew limit" {*}$before $slew_misses]
if {[lindex $before 0] >= $eco_setup_margin && [lindex $before 1] >= $eco_hold_margin && $slew_misses == 0} {
    puts "eco: timing met with the margin, the routed database stays"
    keep_stage route eco
    return
}

# Repair what fails, with every placed cell locked so that only new and resized cells move
set block [ord::get_db_block]
set pins_before [net_pin_signatures $block]

# Take hold buffers off the paths that miss the setup margin, nearest the start first, while the path's hold slack,
# less the delay of each buffer taken off and 3 ps for the joined wire, keeps the hold margin
# A hold repair on estimated wires can pad an input path for a reference register that the tree later moves, and the
# setup repair then finds no cell to change on a path of hold buffers (run P16, raster inputs at 909 ps).
set trimmed {}
if {[lindex $before 0] < $eco_setup_margin} {
    foreach end [ends_under_margin $eco_setup_margin $eco_port_setup_margin] {
        set holds {}
        foreach pin [[$end path] pins] {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] == 1 && [regexp {^hold\d+$} [get_full_name $cell]] && [get_property $pin direction] eq "output"} {
                lappend holds $cell
            }
        }
        if {[llength $holds] == 0} {
            continue
        }
        set hold_slack [get_property [get_pins -of_objects [lindex $holds end] -filter "direction == output"] slack_min]
        foreach cell $holds {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
            if {$hold_slack - $delay - 3.0 < $eco_hold_margin} {
                break
            }
            set hold_slack [expr {$hold_slack - $delay}]
            lappend trimmed [get_full_name $cell]
        }
    }
    set trimmed [lsort -unique $trimmed]
    if {[llength $trimmed] > 0} {
        remove_buffers {*}$trimmed
    }
}
puts "eco: [llength $trimmed] hold buffers taken off paths that miss the setup margin"
set locked [lock_placed_cells $block]
# Buffer each net whose loads see a slew over the limit, after its driver
# A cone that the route stage's repair rebuilt can leave a weak driver on a long wire. A full design repair here
# buffered thousands of nets by the estimates of unrouted wires and cost 127 ps of setup, so only these nets change.
if {$slew_misses > 0} {
    with_output_to_variable slew_text {report_check_types -max_slew -violators}
    set slew_nets {}
    foreach line [split $slew_text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            set net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
            if {$net ni $slew_nets} {
                lappend slew_nets $net
            }
        }
    }
    foreach net $slew_nets {
        set buffer [insert_buffer -buffer_cell $slew_buffer -net $net -buffer_name slew_buffer]
        puts "eco: $net buffered by [get_full_name $buffer] for slew"
    }
}
if {[lindex $before 0] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
    puts "eco: [swap_gate_flavour $eco_setup_margin $eco_port_setup_margin $eco_hold_margin] clock gates taken to LVT\
        for their enable's setup"
    puts "eco: [size_path_buffers $eco_setup_margin $eco_port_setup_margin $eco_hold_margin] buffers sized up on paths\
        under the setup margin"
}
if {[lindex $before 1] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
report_decap_fill
check_placement

# Take the wires off every net whose pins changed or moved, so that the router draws them again
set touched 0
dict for {name signature} [net_pin_signatures $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "eco: wires of $touched more nets taken off"
global_route -end_incremental

# Route the touched nets, then fill the rows again
lassign [split $signal_layers -] bottom_layer top_layer
set drc_file [file join $flow_out reports eco_drc.rpt]
detailed_route -output_drc $drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
repair_antennas
check_placement
save_stage eco

# Keep the routed database instead where the round left a router marker or a new or deeper miss, since slack that stays met may be spent
extract_routed eco
report_stage eco
set after [list [worst_slack -max] [worst_slack -min]]
set markers [count_drc_markers $drc_file]
set slew_after [sta::max_slew_violation_count]
puts [format "eco: ending at setup %.1f ps, hold %.1f ps, %d router markers, %d pins over their slew limit" {*}$after $markers $slew_after]
if {$markers > 0 || $slew_after > $slew_misses || [lindex $after 0] < min(0.0, [lindex $before 0]) - 0.5 \
    || [lindex $after 1] < min(0.0, [lindex $before 1]) - 0.5} {
    puts "eco: the round made things worse, the routed database stays"
    keep_stage route eco
}
