# Frozen pin plan

# Place every signal pin on the layer and rectangle that a pin table gives, and return the count
# The table holds lines "PIN NAME DIRECTION USE" followed by "RECT LAYER X1 Y1 X2 Y2" in um. Supply pins are left
# to the power grid. The shapes are made directly, since a pin placed by its centre rounds an odd width.
proc place_table_pins {table} {
    set stream [open $table]
    set lines [split [read $stream] \n]
    close $stream
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set unit [$block getDbUnitsPerMicron]
    set name ""
    set count 0
    foreach line $lines {
        if {[string match "PIN *" $line]} {
            lassign $line - name - use
            if {$use ne "SIGNAL"} {
                set name ""
            }
        } elseif {[string match "RECT *" $line] && $name ne ""} {
            lassign $line - layer x1 y1 x2 y2
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "pins: $table names $name, which the netlist lacks"
            }
            foreach old [$bterm getBPins] {
                odb::dbBPin_destroy $old
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $unit)}}]
            $pin setPlacementStatus PLACED
            set name ""
            incr count
        }
    }
    set ports [llength [get_ports -filter "direction != power && direction != ground" *]]
    if {$count != $ports} {
        error "pins: $table places $count pins, the netlist has $ports ports"
    }
    puts "pins: $count pins placed from $table"
    return $count
}
