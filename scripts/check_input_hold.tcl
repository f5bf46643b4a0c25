# Input hold of caldera_lsu

# Hold the inputs by the chip's share of clock skew at the block's pins, where sign-off takes 0 ps
set hold_bar_ps 10.0
if {[info exists ::env(CHECK_HOLD_BAR)] && $::env(CHECK_HOLD_BAR) ne ""} {
    set hold_bar_ps $::env(CHECK_HOLD_BAR)
}

# Input groups of the top, by name and port pattern
set groups {request req_* raster rast_* tile tile_* ring ring_in_* scan scan_in*}
set resets {rst_n ring_rst_n}

# List at most ten names
proc some_names {names} {
    set text [join [lrange [lsort -dictionary $names] 0 9] {, }]
    if {[llength $names] > 10} {
        append text ", [expr {[llength $names] - 10}] more"
    }
    return $text
}

if {[catch {
    set flow_root $::env(FLOW_ROOT)
    set flow_block $::env(CHECK_BLOCK)
    source [file join $flow_root flow common kit.tcl]
    source [file join $flow_root flow common parasitics.tcl]
    source [file join $flow_root scripts final_timing.tcl]
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set tag [dict get $kit_corner_tag $corner]
    set views $::env(CHECK_VIEWS)

    puts [format "input hold: %s mode at %s, bar %.1f ps" $mode $tag $hold_bar_ps]

    # Read the final layout and constrain the mode as sign-off does
    load_final_layout $flow_root $flow_block $mode $corner $::env(CHECK_DB) $views

    # The resets are bounded by set_max_delay and their hold paths are false, so they are listed and not judged.
    puts "input hold: $mode $tag no hold check by design on [join $resets {, }]"

    # Judge each group by its worst hold path and count its inputs under the bar
    set failed 0
    set figures {}
    foreach {group pattern} $groups {
        set inputs [get_ports -quiet $pattern -filter "direction == input"]
        if {[llength $inputs] == 0} {
            puts "input hold: $mode $tag $group ($pattern) no input matches, fail"
            lappend figures $group - - - fail
            set failed 1
            continue
        }

        set paths [find_timing_paths -from $inputs -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "input hold: $mode $tag $group ($pattern) no hold path from its [llength $inputs] inputs, fail"
            lappend figures $group - - [llength $inputs] fail
            set failed 1
            continue
        }
        set path [lindex $paths 0]
        set worst [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]

        # Count the inputs under the bar by each port's own worst hold slack
        set under {}
        set untimed {}
        set port_worst ""
        foreach port $inputs {
            set slack [get_property $port slack_min]
            if {[string match -nocase *inf $slack]} {
                lappend untimed [get_full_name $port]
                continue
            }
            if {$slack < $hold_bar_ps} {
                lappend under [get_full_name $port]
            }
            if {$port_worst eq "" || $slack < $port_worst} {
                set port_worst $slack
            }
        }

        # Stop where the ports' slacks and the group's path disagree, since the count would then be wrong
        if {$port_worst eq "" || abs($port_worst - $worst) > 0.05} {
            error [format "%s: worst port slack %s ps against %.3f ps on the group's path" $group $port_worst $worst]
        }

        set result [expr {$worst < $hold_bar_ps || [llength $untimed] ? "fail" : "pass"}]
        if {$result eq "fail"} {
            set failed 1
        }
        puts [format "input hold: %s %s %s (%s) worst %.1f ps, %d of %d inputs under %.1f ps, %s, from %s to %s" \
            $mode $tag $group $pattern $worst [llength $under] [llength $inputs] $hold_bar_ps $result $start $end]
        if {[llength $under]} {
            puts "input hold: $mode $tag $group under the bar: [some_names $under]"
        }

        # An input without a hold path is left unchecked, so it fails its group
        if {[llength $untimed]} {
            puts "input hold: $mode $tag $group [llength $untimed] inputs without a hold path: [some_names $untimed]"
        }
        lappend figures $group [format %.1f $worst] [llength $under] [llength $inputs] $result

        report_checks -from $inputs -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
    }
} message]} {
    puts "input hold: error: $message"
    puts "INPUT HOLD FAIL"
    exit 1
}

puts "input hold: $mode $tag figures [join $figures { }]"
if {$failed} {
    puts "INPUT HOLD FAIL"
    exit 1
}
puts "INPUT HOLD PASS"
exit 0
