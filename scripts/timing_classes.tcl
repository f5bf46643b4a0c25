# Failing setup ends of the flat design by class, sourced by flat_timing.tcl once the mode is constrained
#   classes: input and output port groups, register to register inside the spine and inside a bank, bank to spine,
#   spine to bank, macro outputs and inputs, and clock-gate enables; each with its count of ends, its total negative
#   slack and its worst path, with logic levels, nets and the clock arrivals at launch and capture.
#   Writes CHECK_CLASSES (a table of every end under the bar) and CHECK_CLASSES.paths (the worst path of each class).

# Port group of a top port: the name up to its first underscore
proc class_port_group {name} {
    set base [lindex [split $name {[}] 0]
    foreach {pattern group} {req_* request ret_* return tile_* tile rast_* raster ring_* ring scan_* scan} {
        if {[string match $pattern $base]} {
            return $group
        }
    }
    return $base
}

# Level of an instance: the bank that holds it, or the spine
proc class_level {name banks} {
    foreach bank $banks {
        if {[string match "$bank/*" $name]} {
            return $bank
        }
    }
    return spine
}

# Kind of a pin's instance: macro, clock gate or register
proc class_cell_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$ref eq "fakeram_256x64"} {
        return macro
    }
    if {[string match ICG* $ref]} {
        return gate
    }
    return register
}

# Class of one path end from its start and end objects
proc class_of {start end banks} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_port [expr {[get_ports -quiet $start_name] ne ""}]
    set end_port [expr {[get_ports -quiet $end_name] ne ""}]
    if {$start_port} {
        return "input [class_port_group $start_name]"
    }
    if {$end_port} {
        return "output [class_port_group $end_name]"
    }
    set start_level [class_level $start_name $banks]
    set end_level [class_level $end_name $banks]
    set start_kind [class_cell_kind $start]
    set end_kind [class_cell_kind $end]
    if {$end_kind eq "gate"} {
        return "clock-gate enable in [expr {$end_level eq {spine} ? {the spine} : {a bank}}]"
    }
    if {$start_kind eq "macro"} {
        return "macro out"
    }
    if {$end_kind eq "macro"} {
        return "macro in"
    }
    if {$start_level eq "spine" && $end_level eq "spine"} {
        return "spine to spine"
    }
    if {$start_level eq "spine"} {
        return "spine to bank"
    }
    if {$end_level eq "spine"} {
        return "bank to spine"
    }
    if {$start_level eq $end_level} {
        return "inside a bank"
    }
    return "bank to bank"
}

# Clock arrival at the clock pin of the instance of a path's start or end: late at launch, early at capture
proc class_clock_arrival {pin late} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach name {CLK clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            set arrival [get_property $clock_pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
            if {[string match -nocase *inf $arrival]} {
                return ""
            }
            return [format %.1f $arrival]
        }
    }
    return ""
}

# Cells and nets along a path: each output pin of a cell after the start is a level
proc class_path_levels {path} {
    set levels 0
    set buffers 0
    set nets {}
    set first 1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_ports -quiet $name] eq ""} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [get_property $pin direction] eq "output"} {
                lappend nets [get_full_name $net]
                if {!$first} {
                    incr levels
                    set ref [get_property [get_cells -of_objects $pin] ref_name]
                    if {[regexp {^(BUF|INV|HB)} $ref]} {
                        incr buffers
                    }
                }
            }
        } elseif {[get_property [get_ports $name] direction] eq "input"} {
            lappend nets [get_full_name [get_nets -quiet $name]]
        }
        set first 0
    }
    return [list $levels $buffers $nets]
}

proc write_timing_classes {file banks bar mode tag} {
    set paths [find_timing_paths -path_delay max -slack_max $bar -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    set table [open $file w]
    puts $table "# setup ends under $bar ps, $mode mode at $tag: class, slack ps, start, end"
    set worst [dict create]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [class_of $start $end $banks]
        puts $table [format "%s\t%.1f\t%s\t%s" $class $slack [get_full_name $start] [get_full_name $end]]
        if {![dict exists $worst $class]} {
            dict set worst $class $path
        }
    }
    close $table

    set details [open $file.paths w]
    dict for {class path} $worst {
        lassign [class_path_levels $path] levels buffers nets
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $details [format "class\t%s\nslack\t%.1f\nstart\t%s\nend\t%s\nlevels\t%d\nbuffers\t%d\nlaunch_clock\t%s\ncapture_clock\t%s\nnets\t%s" \
            $class [get_property $path slack] [get_full_name $start] [get_full_name $end] $levels $buffers \
            [class_clock_arrival $start 1] [class_clock_arrival $end 0] [join $nets { }]]
        with_output_to_variable text {
            report_checks -from $start -to $end -path_delay max -format full_clock_expanded -fields {fanout cap} -digits 1
        }
        puts $details "report\n$text\nend of class\n"
    }
    close $details
    puts "flat timing: [llength $paths] setup ends under $bar ps in [dict size $worst] classes, written to $file"
}
