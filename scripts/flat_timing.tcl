# Flat timing of caldera_lsu

set flow_root $::env(FLOW_ROOT)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common parasitics.tcl]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag [dict get $kit_corner_tag $corner]
set report_file $::env(CHECK_REPORT)
set path_count 5
if {[info exists ::env(CHECK_PATH_COUNT)]} {
    set path_count $::env(CHECK_PATH_COUNT)
}

# Count the drivers that the parasitics leave unannotated, by the level whose SPEF owns them
proc unannotated_by_level {banks} {
    set counts [dict create top 0]
    foreach bank $banks {
        dict set counts $bank 0
    }
    set drivers [unannotated_drivers]
    foreach name $drivers {
        set level top
        foreach bank $banks {
            if {[string match "$bank/*" $name]} {
                set level $bank
            }
        }
        dict incr counts $level
    }
    return [list $counts $drivers]
}

# Return the worst path of one kind, or an empty list when nothing is constrained
proc worst_path {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return {}
    }
    return [lindex $paths 0]
}

# Hold open every clock gate whose enable or test enable the mode ties to 1
proc open_held_gates {} {
    set held {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [get_full_name $gate]
        foreach port {ENA SE} {
            if {[sta::pin_sim_logic_value [get_pins $name/$port]] eq "1"} {
                lappend held $name $port
            }
        }
    }

    # Apply the settings once every value is read, since each one starts the constants again
    set pins {}
    set names {}
    foreach {name port} $held {
        lappend pins [get_pins $name/$port]
        lappend names $name/$port
        set_disable_timing -from CLK -to $port [get_cells $name]
    }
    if {[llength $pins]} {
        set_logic_dc $pins
    }
    return $names
}

# Tell whether a clock pin belongs to a spare flip-flop and is tied off by a tie cell
proc tied_spare_clock {pin} {
    if {![regexp {(^|/)spare_[0-9]+_[a-z0-9]+_[0-9]+/CLK$} [get_full_name $pin]]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# List the register clock pins that no clock reaches, or that see one edge of it only, and apart from them the tied
# clock pins of spare flip-flops, which wait for a fix to clock them
proc unclocked_registers {} {
    set pins {}
    set spares {}
    foreach pin [all_registers -clock_pins] {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {[llength [get_property $pin clocks]] == 0
            || [string match -nocase *inf $rise] || [string match -nocase *inf $fall]} {
            if {[tied_spare_clock $pin]} {
                lappend spares [get_full_name $pin]
            } else {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return [list $pins $spares]
}

# Split the endpoints that check_setup finds untimed into those without a setup check and those
# that a set_max_delay alone bounds, leaving out the gate pins held open
proc unconstrained_endpoints {held} {
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set skip [dict create]
    foreach name $held {
        dict set skip $name 1
    }
    set open {}
    set bounded {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {unconstrained endpoint} $line]} {
            set listing 1
            continue
        }
        if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
            set listing 0
            continue
        }
        if {[dict exists $skip $name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {$object eq {}} {
            set object [get_ports -quiet $name]
        }
        if {[llength $object] != 1} {
            lappend open $name
            continue
        }
        set slack [get_property $object slack_max]
        if {[string match -nocase *inf $slack]} {
            lappend open $name
        } else {
            lappend bounded $name
        }
    }
    return [list $open $bounded]
}

# Print a list of names, at most ten of them
proc print_some {label names} {
    foreach name [lrange $names 0 9] {
        puts "flat timing: $label $name"
    }
    if {[llength $names] > 10} {
        puts "flat timing: $label ... [expr {[llength $names] - 10}] more in the report"
    }
}

if {[catch {
    # Read both levels' cells and netlists at one corner
    puts "flat timing: $mode mode at $tag"
    if {[info commands suppress_message] ne ""} {
        suppress_message STA 1212
        suppress_message STA 1521
    } elseif {[info commands suppress_msg] ne ""} {
        suppress_msg 1212 1521
    }
    read_kit_libs $corner
    puts "flat timing: reading $::env(CHECK_TOP_NETLIST) and $::env(CHECK_BANK_NETLIST)"
    read_verilog $::env(CHECK_BANK_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design caldera_lsu

    # Find the bank instances, which the bank SPEF annotates one at a time
    set banks [lsort [lmap cell [get_cells -filter "ref_name == lsu_bank" *] {get_full_name $cell}]]
    if {[llength $banks] == 0} {
        error "no lsu_bank instance in caldera_lsu"
    }
    puts "flat timing: banks linked from their netlist: [join $banks {, }]"

    # Annotate the top, then every bank from its own layout
    read_spef_checked $::env(CHECK_TOP_SPEF)
    foreach bank $banks {
        read_spef_checked $::env(CHECK_BANK_SPEF) -path $bank
    }
    lassign [unannotated_by_level $banks] counts drivers
    dict for {level count} $counts {
        puts "flat timing: $level, $count drivers with a load without parasitics"
    }
    if {[llength $drivers]} {
        puts [join [lrange $drivers 0 19] \n]
        error "[llength $drivers] drivers have no parasitics"
    }

    # Constrain the mode as sign-off does, with the clock tree built
    set ::clock_tree_built 1
    set sdc_file [mode_sdc $flow_root caldera_lsu $mode [session_grade]]
    if {[info exists ::env(CHECK_SDC)]} {
        set sdc_file $::env(CHECK_SDC)
    }
    puts "flat timing: constraints from $sdc_file"
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    # Keep the clock of a gate that the mode holds open. The ASAP7 gate passes the rising edge of
    # CLK only by its unconditional arc, and a timer that turns that arc off once the conditional
    # falling arc (ENA or SE) holds true loses the rising edge at GCLK. A don't-care value on the
    # held pin keeps every arc. Its own checks are turned off, as the constant does in sign-off, and
    # the pin is no endpoint to count, although a timer that reads the value may still list it.
    set held [open_held_gates]
    puts "flat timing: [llength $held] clock gate pins held at 1 by the mode, left open for timing"

    # Count registers without a clock and endpoints without a check
    lassign [unclocked_registers] unclocked spare_clocks
    lassign [unconstrained_endpoints $held] unconstrained bounded
    puts "flat timing: [llength [all_registers -clock_pins]] register clock pins, [llength $unclocked] without a clock,\
 [llength $spare_clocks] of spare flip-flops tied off"
    print_some "no clock at" $unclocked
    puts "flat timing: [llength $unconstrained] unconstrained endpoints, [llength $bounded] more bounded by set_max_delay only"
    print_some "unconstrained" $unconstrained
    print_some "bounded by set_max_delay only" $bounded

    # Judge the counts, then the worst setup and hold path
    set failed 0
    set figures [list unclocked [llength $unclocked] unconstrained [llength $unconstrained]]
    if {[llength $unclocked] || [llength $unconstrained]} {
        set failed 1
    }
    foreach {delay check} {max setup min hold} {
        set path [worst_path $delay]
        if {$path eq {}} {
            puts "flat timing: no constrained $check path"
            set failed 1
            lappend figures $check none
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "flat timing: worst %s slack %.1f ps, from %s to %s" $check $slack $start $end]
        lappend figures $check [format %.1f $slack]
        if {$slack < 0} {
            set failed 1
        }
    }

    # Report the worst paths through the named ports in shift mode, and fail on a port without a hold check
    set port_texts {}
    if {$mode eq "shift" && [info exists ::env(CHECK_PORTS)]} {
        foreach name $::env(CHECK_PORTS) {
            set port [get_ports $name]
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach {delay check} {max setup min hold} {
                set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
                if {[llength $paths] == 0} {
                    puts "flat timing: no $check path at $name"
                    set failed 1
                    continue
                }
                set path [lindex $paths 0]
                set slack [get_property $path slack]
                puts [format "flat timing: port %s %s slack %.1f ps, from %s to %s" $name $check $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                if {$slack < 0} {
                    set failed 1
                }
                with_output_to_variable text {
                    report_checks $side $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
                }
                append port_texts "$check path at $name, $mode mode at $tag\n$text\n"
            }
        }
    }

    # Count the scan ends of each level that hold by less than 10 ps in shift mode
    # A level without a timed SI pin stops the check, since its count would read as none under 10 ps.
    if {$mode eq "shift"} {
        set scan_hold_watch 10.0
        foreach level [concat spine $banks] {
            set pattern [expr {$level eq "spine" ? "*/SI" : "$level/*/SI"}]
            set pins [get_pins -quiet $pattern]
            set timed 0
            set under 0
            set worst ""
            foreach pin $pins {
                set slack [get_property $pin slack_min]
                if {[string match -nocase *inf $slack]} {
                    continue
                }
                incr timed
                if {$slack < $scan_hold_watch} {
                    incr under
                }
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$timed == 0} {
                error "no timed scan end ($pattern) in the $level, of [llength $pins] pins"
            }
            puts [format "flat timing: %s %s scan ends under %.0f ps: %s %d of %d, worst %.1f ps" \
                $mode $tag $scan_hold_watch $level $under $timed $worst]
        }
    }

    # List the setup ends under a bar by class, where asked (make report-timing-classes)
    if {[info exists ::env(CHECK_CLASSES)]} {
        source [file join $flow_root scripts timing_classes.tcl]
        write_timing_classes $::env(CHECK_CLASSES) $banks $::env(CHECK_CLASS_BAR) $mode $tag
    }

    # Write the worst paths of each kind
    set report [open $report_file w]
    puts -nonewline $report $port_texts
    puts $report "Register clock pins without a clock, $mode mode at $tag"
    puts $report [join [concat $unclocked {{}}] \n]
    puts $report "Unconstrained endpoints, $mode mode at $tag"
    puts $report [join [concat $unconstrained {{}}] \n]
    puts $report "Endpoints bounded by set_max_delay only, $mode mode at $tag"
    puts $report [join [concat $bounded {{}}] \n]
    foreach {delay check} {max setup min hold} {
        with_output_to_variable text {
            report_checks -path_delay $delay -group_path_count $path_count -sort_by_slack -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1
        }
        puts $report "$check paths, $mode mode at $tag\n$text"
    }
    close $report
    puts "flat timing: worst paths written to $report_file"
} message]} {
    puts "flat timing: error: $message"
    puts "FLAT TIMING FAIL"
    exit 1
}

puts "flat timing: $mode $tag [join $figures { }]"
if {$failed} {
    puts "FLAT TIMING FAIL"
    exit 1
}
puts "FLAT TIMING PASS"
exit 0
