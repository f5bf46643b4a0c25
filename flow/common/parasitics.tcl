# Parasitics with checks

# List the nets that carry the full name of a cell
proc nets_named_as_cells {} {
    set cells [dict create]
    foreach cell [get_cells -hierarchical *] {
        dict set cells [get_full_name $cell] 1
    }
    set found {}
    foreach net [get_nets -hierarchical *] {
        set name [get_full_name $net]
        if {[dict exists $cells $name]} {
            lappend found $name
        }
    }
    return $found
}

# Read a SPEF, and stop on any node that names no pin (STA-1652) and on any net that carries a cell's name
# The sign-off timer reads the nodes of a net named after a cell as that cell's pins, so it keeps the net's
# pin loads alone and times it better than it is, with no more than that warning. This timer finds such a net
# by its pins and reads it right, so the names are checked as well.
proc read_spef_checked {spef args} {
    with_output_to_variable messages [list read_spef {*}$args $spef]
    puts -nonewline $messages
    set misread [regexp -all -line {(STA-|Warning )1652\M} $messages]
    if {$misread} {
        error "parasitics: $misread nodes of $spef name no pin (STA-1652)"
    }
    set named [nets_named_as_cells]
    if {[llength $named]} {
        puts "parasitics: nets named as cells: [join [lrange $named 0 9] {, }]"
        error "parasitics: [llength $named] nets carry the name of a cell, which the sign-off timer misreads in $spef (STA-1652)"
    }
    puts "parasitics: $spef read, no node without a pin and no net named as a cell"
}

# List the driver pins with a load that the parasitics leave unannotated
# An output that drives nothing has no wire in the layout, so it is left out.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set drivers {}
    set listing 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
            set listing 1
            continue
        }
        if {!$listing || $line eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
        if {$net in {{} NULL}} {
            set net [get_nets -quiet -of_objects [get_ports -quiet $line]]
        }
        set loads {}
        if {$net ni {{} NULL}} {
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]
        }
        if {[llength $loads]} {
            lappend drivers $line
        }
    }
    return $drivers
}

# Stop when a driver with a load has no parasitics
proc require_annotation {spef} {
    set missing [unannotated_drivers]
    if {[llength $missing]} {
        puts "parasitics: drivers without parasitics from $spef:"
        foreach name [lrange $missing 0 19] {
            puts "  $name"
        }
        error "parasitics: [llength $missing] drivers with a load have no parasitics from $spef"
    }
    puts "parasitics: every driver with a load is annotated from $spef"
}
