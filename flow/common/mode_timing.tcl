# Timing of a routed layout in one mode

set mode $::env(TIMING_MODE)
set label $::env(TIMING_LABEL)

# Read the layout at both corners with the mode's own constraints, port budgets counted from the built tree
define_corners {*}$flow_corners
foreach corner $flow_corners {
    read_kit_libs $corner $block_libs $corner
}
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc $flow_root $flow_block $mode [session_grade]]
set_propagated_clock [all_clocks]
set_kit_layers_rc

# Read each corner's parasitics, with @ in the name standing for the corner's tag
foreach corner $flow_corners {
    read_spef_checked [string map [list @ [dict get $kit_corner_tag $corner]] $::env(TIMING_SPEF)] -corner $corner
}

# Write setup and hold of each corner, with the worst paths
set report [file join $flow_out reports timing_${label}_$mode.rpt]
set channel [open $report w]
foreach corner $flow_corners {
    set line [format "timing %s %s %s: setup %.1f ps (total %.1f ps), hold %.1f ps (total %.1f ps)" \
        $label $mode $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $line
    puts $channel $line
}
close $channel
foreach corner $flow_corners {
    foreach delay {max min} {
        tee -append -file $report -quiet [list report_checks -corner $corner -path_delay $delay -digits 1]
    }
}
puts "report in $report"
