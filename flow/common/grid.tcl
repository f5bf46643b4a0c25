# Supply pin trimming

# Keep the supply pins of one layer only, because pdngen also makes pins of rails and straps that end at the die edge
proc keep_supply_pins {layer_name} {
    foreach net_name {VDD VSS} {
        foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
            foreach pin [$bterm getBPins] {
                set kept {}
                foreach box [$pin getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getName] eq $layer_name} {
                        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $pin
                set pin [odb::dbBPin_create $bterm]
                foreach shape $kept {
                    odb::dbBox_create $pin {*}$shape
                }
                $pin setPlacementStatus FIRM
            }
        }
    }
}

# Make the supply pins the pieces of each net's straps under its own bump pads, so that the grid is fed where the bumps are
#   origin, pitch: the first site and the pitch of the array, in um; nets alternate along rows and columns
proc keep_bump_pins {layer_name origin pitch columns rows pad_size nets} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set half [expr {round($pad_size * $unit / 2)}]
    lassign $origin x0 y0
    foreach net_name $nets {
        set straps($net_name) {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set pads($net_name) {}
    }

    # Clip each strap of the site's net to the pad square
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set net_name [lindex $nets [expr {($column + $row) % [llength $nets]}]]
            set x [expr {round(($x0 + $column * $pitch) * $unit)}]
            set y [expr {round(($y0 + $row * $pitch) * $unit)}]
            set found 0
            foreach strap $straps($net_name) {
                lassign $strap left bottom right top
                set left [expr {max($left, $x - $half)}]
                set bottom [expr {max($bottom, $y - $half)}]
                set right [expr {min($right, $x + $half)}]
                set top [expr {min($top, $y + $half)}]
                if {$left < $right && $bottom < $top} {
                    lappend pads($net_name) [list $left $bottom $right $top]
                    incr found
                }
            }
            if {$found == 0} {
                error "bumps: no $layer_name strap of $net_name under the pad at column $column, row $row"
            }
        }
    }

    # Replace the pins of each net with the clipped pieces
    set layer [[$block getDataBase] getTech]
    set layer [$layer findLayer $layer_name]
    foreach net_name $nets {
        set net [$block findNet $net_name]
        set bterms [$net getBTerms]
        foreach bterm [lrange $bterms 1 end] {
            odb::dbBTerm_destroy $bterm
        }
        set bterm [lindex $bterms 0]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        foreach piece $pads($net_name) {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer {*}$piece
            $pin setPlacementStatus FIRM
        }
        puts "bumps: $net_name fed over [llength $pads($net_name)] pieces of $layer_name under its pads"
    }
}
