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
