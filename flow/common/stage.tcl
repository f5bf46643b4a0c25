# Stage databases and reports

set flow_root $::env(FLOW_ROOT)
set flow_block $::env(FLOW_BLOCK)
set flow_out $::env(FLOW_OUT)
file mkdir [file join $flow_out reports]

proc stage_file {stage extension} {
    global flow_out
    return [file join $flow_out $stage.$extension]
}

# Read the kit, one stage's database and the flow's constraints, with propagated clocks once the tree exists
proc load_stage {stage {corner slow}} {
    global block_lefs block_libs
    read_kit_libs $corner $block_libs
    read_db [stage_file $stage odb]
    if {$stage in {clock route eco}} {
        set ::clock_tree_built 1
    }
    read_flow_sdc
    set_kit_layers_rc
    puts "loaded $stage"
}

# Join the supply pins of new cells once the grid exists, then write the database, and a DEF for pictures and sign-off
proc save_stage {stage} {
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        global_connect
    }
    write_db [stage_file $stage odb]
    write_def [stage_file $stage def]
    write_verilog [stage_file $stage v]
    puts "saved $stage"
}

# Read the functional SDC with scan_en free, so that the enable is buffered and shift paths get hold repair
proc read_flow_sdc {} {
    global flow_root flow_block
    read_sdc [file join $flow_root constraints $flow_block func.sdc]
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Stop on constraint gaps, judged with scan_en held at 0 as the functional SDC holds it
#   accepted: ports and pins that other constraints bound, such as asynchronous resets under set_max_delay
proc check_flow_constraints {{accepted {}}} {
    set_case_analysis 0 [get_ports scan_en]
    tee -variable findings -quiet {check_setup -verbose}
    unset_case_analysis [get_ports scan_en]
    set gaps {}
    foreach line [split $findings \n] {
        if {![string match "  *" $line]} {
            continue
        }
        set name [string trim $line]
        set known 0
        foreach pattern $accepted {
            if {[string match $pattern $name]} {
                set known 1
            }
        }
        if {!$known} {
            lappend gaps $name
        }
    }
    if {[llength $gaps]} {
        puts $findings
        error "constraints: check_setup found [llength $gaps] gaps, first [lindex $gaps 0]"
    }
    puts "constraints: check_setup clean, [llength $accepted] patterns accepted"
}

# Write area, timing, limits and the threshold mix after a stage, and print the headline
proc report_stage {stage} {
    global flow_out
    set file [file join $flow_out reports $stage.rpt]
    set channel [open $file w]
    puts $channel "stage $stage of [[ord::get_db_block] getName]"
    puts $channel "cells by threshold: [count_flavours]"
    close $channel
    foreach command {
        report_design_area
        {report_worst_slack -max -digits 1}
        {report_tns -digits 1}
        {report_worst_slack -min -digits 1}
        {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
        {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    } {
        tee -append -file $file -quiet $command
    }
    report_design_area
    puts [format "worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
    puts "cells by threshold: [count_flavours]"
    puts "report in $file"
}

# Count standard cells by threshold flavour, for the SLVT share
proc count_flavours {} {
    set counts {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
            dict incr counts $flavour
            incr total
        }
    }
    if {$total == 0} {
        return "none"
    }
    return [format "RVT %d, LVT %d, SLVT %d (%.1f%%)" [dict get $counts R] [dict get $counts L] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}
