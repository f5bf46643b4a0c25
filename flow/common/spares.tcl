# Spare cell clusters

# Cells of one cluster after its two tie cells, in the order they sit: kind, master, count, and the level its inputs are tied to
# Inputs go high on the NAND-type gates and AO22 and low elsewhere, so that each tie net has about 15 pins.
set spare_mix {
    inv    INVx2_ASAP7_75t_R        2  low
    buf    BUFx2_ASAP7_75t_R        1  low
    nand2  NAND2x1_ASAP7_75t_R      2  high
    nor2   NOR2x1_ASAP7_75t_R       2  low
    aoi21  AOI21x1_ASAP7_75t_R      1  low
    oai21  OAI21x1_ASAP7_75t_R      1  high
    xor2   XOR2x1_ASAP7_75t_R       1  low
    ao22   AO22x1_ASAP7_75t_R       1  high
    sdff   SDFHx1_ASAP7_75t_R       1  low
    dffr   DFFASRHQNx1_ASAP7_75t_R  1  low
}

# DFFASRHQNx1 resets while RESETN is low and sets while SETN is low, so both are tied high
set spare_high_pins {RESETN SETN}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_cluster_rows 2

# The spare flops' clock pins are tied, and check_setup lists them as unclocked registers
set spare_unclocked {spare_*/CLK}

# Return the free spans {x0 x1} of one row height, sorted
#   pieces, taken: {x0 x1} spans of rows and of placed cells, by row height
proc spare_free_spans {pieces taken y} {
    set spans {}
    set cuts [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    foreach piece [expr {[dict exists $pieces $y] ? [dict get $pieces $y] : {}}] {
        lassign $piece x0 x1
        set start $x0
        foreach cut $cuts {
            lassign $cut cut_x0 cut_x1
            if {$cut_x1 <= $start || $cut_x0 >= $x1} {
                continue
            }
            if {$cut_x0 > $start} {
                lappend spans [list $start $cut_x0]
            }
            set start [expr {max($start, $cut_x1)}]
        }
        if {$start < $x1} {
            lappend spans [list $start $x1]
        }
    }
    return [lsort -integer -index 0 $spans]
}

# Intersect two span lists
proc spare_common_spans {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x0 < $x1} {
                lappend common [list $x0 $x1]
            }
        }
    }
    return $common
}

# Find the free place nearest a grid point for a block of rows, and return {left bottom cost}
proc spare_find_place {pieces taken row_height site_width origin width rows x y} {
    set heights [lsort -integer [dict keys $pieces]]
    set order {}
    for {set index 0} {$index + $rows <= [llength $heights]} {incr index} {
        set bottom [lindex $heights $index]
        if {[lindex $heights [expr {$index + $rows - 1}]] != $bottom + ($rows - 1) * $row_height} {
            continue
        }
        set middle [expr {$bottom + $rows * $row_height / 2.0}]
        lappend order [list $bottom [expr {abs($middle - $y)}]]
    }
    set best {}
    foreach entry [lsort -real -index 1 $order] {
        lassign $entry bottom distance_y
        if {$best ne {} && $distance_y >= [lindex $best 2]} {
            break
        }
        set spans [spare_free_spans $pieces $taken $bottom]
        for {set row 1} {$row < $rows} {incr row} {
            set spans [spare_common_spans $spans [spare_free_spans $pieces $taken [expr {$bottom + $row * $row_height}]]]
        }
        foreach span $spans {
            lassign $span x0 x1
            set low [expr {$origin + int(ceil(double($x0 - $origin) / $site_width)) * $site_width}]
            set high [expr {$origin + int(floor(double($x1 - $width - $origin) / $site_width)) * $site_width}]
            if {$low > $high} {
                continue
            }
            set left [expr {$origin + round(($x - $width / 2.0 - $origin) / $site_width) * $site_width}]
            set left [expr {min(max($left, $low), $high)}]
            set cost [expr {abs($left + $width / 2.0 - $x) + $distance_y}]
            if {$best eq {} || $cost < [lindex $best 2]} {
                set best [list $left $bottom $cost]
            }
        }
    }
    return $best
}

# Lay clusters of spare cells on a grid over every area of rows, fixed, with their inputs tied
#   pitch: {x y} spacing of the grid in um, which each area of rows divides into whole steps
#   reach: farthest point of the rows from its nearest cluster that the grid may leave, in um
proc insert_spares {pitch reach} {
    global spare_mix spare_high_pins spare_tie_low spare_tie_high spare_cluster_rows
    set db [ord::get_db]
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set origin [[[lindex [$block getRows] 0] getBBox] xMin]

    # Gather the rows into areas, each a run of rows with the same ends
    set pieces [dict create]
    set orients [dict create]
    set runs [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
        dict set orients [$box yMin] [$row getOrient]
        dict lappend runs "[$box xMin] [$box xMax]" [$box yMin]
    }
    set areas {}
    dict for {ends heights} $runs {
        lassign $ends x0 x1
        set heights [lsort -integer $heights]
        set first [lindex $heights 0]
        set last $first
        foreach y [lrange $heights 1 end] {
            if {$y != $last + $row_height} {
                lappend areas [list $x0 $first $x1 [expr {$last + $row_height}]]
                set first $y
            }
            set last $y
        }
        lappend areas [list $x0 $first $x1 [expr {$last + $row_height}]]
    }
    set areas [lsort -integer -index 0 [lsort -integer -index 1 $areas]]

    # Put grid points at the middle of whole steps of the pitch in each area
    lassign $pitch pitch_x pitch_y
    set points {}
    foreach area $areas {
        lassign $area x0 y0 x1 y1
        set columns [expr {max(1, round(($x1 - $x0) / ($pitch_x * $unit * 1.0)))}]
        set lines [expr {max(1, round(($y1 - $y0) / ($pitch_y * $unit * 1.0)))}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                    [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]]
            }
        }
        puts [format "spares: rows from (%.2f, %.2f) to (%.2f, %.2f) um take %d x %d clusters" \
            [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] [expr {$x1 / double($unit)}] \
            [expr {$y1 / double($unit)}] $columns $lines]
    }

    # List the cells of one cluster and split them into rows of about equal width
    set cells [list [list tielo $spare_tie_low low] [list tiehi $spare_tie_high high]]
    foreach {kind master count level} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list ${kind}_$index $master $level]
        }
    }
    set total 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]]
        if {$master eq "NULL"} {
            error "spares: no master [lindex $cell 1]"
        }
        incr total [$master getWidth]
    }
    set layout {}
    set widths [lrepeat $spare_cluster_rows 0]
    set sum 0
    foreach cell $cells {
        set width [[$db findMaster [lindex $cell 1]] getWidth]
        set row [expr {min($spare_cluster_rows - 1, int($spare_cluster_rows * ($sum + $width / 2.0) / $total))}]
        lappend layout [list {*}$cell $row [lindex $widths $row]]
        lset widths $row [expr {[lindex $widths $row] + $width}]
        incr sum $width
    }
    set cluster_width [tcl::mathfunc::max {*}$widths]

    # Take the placed cells as blocked spans of each row
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }

    # Place each cluster at the free place nearest its grid point, and tie its inputs
    set centres {}
    set names {}
    set tie_nets {}
    set cluster 0
    foreach point $points {
        lassign $point x y
        set place [spare_find_place $pieces $taken $row_height $site_width $origin $cluster_width \
            $spare_cluster_rows $x $y]
        if {$place eq {}} {
            error "spares: no free place for cluster $cluster"
        }
        lassign $place left bottom
        set low_net [odb::dbNet_create $block spare_${cluster}_low]
        set high_net [odb::dbNet_create $block spare_${cluster}_high]
        lappend tie_nets spare_${cluster}_low spare_${cluster}_high
        foreach cell $layout {
            lassign $cell name master_name level row offset
            set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_$name]
            lappend names spare_${cluster}_$name
            set cell_y [expr {$bottom + $row * $row_height}]
            $inst setOrient [dict get $orients $cell_y]
            $inst setLocation [expr {$left + $offset}] $cell_y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$name eq "tielo" && $pin eq "L"} {
                    $iterm connect $low_net
                } elseif {$name eq "tiehi" && $pin eq "H"} {
                    $iterm connect $high_net
                } elseif {[$iterm isInputSignal]} {
                    if {$level eq "high" || $pin in $spare_high_pins} {
                        $iterm connect $high_net
                    } else {
                        $iterm connect $low_net
                    }
                }
            }
        }
        for {set row 0} {$row < $spare_cluster_rows} {incr row} {
            dict lappend taken [expr {$bottom + $row * $row_height}] [list $left [expr {$left + $cluster_width}]]
        }
        lappend centres [list [expr {$left + $cluster_width / 2.0}] [expr {$bottom + $spare_cluster_rows * $row_height / 2.0}]]
        incr cluster
    }

    # Join the supplies before the cells are marked, since a dont_touch cell refuses new connections
    global_connect
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets $tie_nets]

    # Bound the distance of every row's sites from their nearest cluster, sampled along each row
    set step [expr {20 * $site_width}]
    set farthest 0.0
    dict for {y spans} $pieces {
        set middle [expr {$y + $row_height / 2.0}]
        foreach span $spans {
            lassign $span x0 x1
            set samples {}
            for {set x $x0} {$x < $x1} {incr x $step} {
                lappend samples $x
            }
            foreach x [lappend samples $x1] {
                set nearest {}
                foreach centre $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($middle - [lindex $centre 1])}]
                    if {$nearest eq {} || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                set farthest [expr {max($farthest, $nearest)}]
            }
        }
    }
    set farthest [expr {$farthest / $unit}]
    puts [format "spares: %d clusters of %d cells, %.3f um wide in %d rows; every row site within %.1f um of a cluster" \
        $cluster [llength $layout] [expr {$cluster_width / double($unit)}] $spare_cluster_rows $farthest]
    if {$farthest > $reach} {
        error [format "spares: a row site lies %.1f um from its nearest cluster, beyond the reach of %.1f um" $farthest $reach]
    }
}

# Print the clusters, their cells by kind and the farthest register from a cluster, once the registers are placed
proc report_spares {reach} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set counts [dict create]
    set boxes [dict create]
    set cells 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> cluster kind]} {
            continue
        }
        dict incr counts $kind
        incr cells
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set centres {}
    dict for {cluster box} $boxes {
        lassign $box x0 y0 x1 y1
        lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }

    # Measure every register's centre to its nearest cluster's
    set farthest 0.0
    set farthest_name ""
    set registers 0
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest {}
        foreach centre $centres {
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    set ties [expr {[dict get $counts tielo] + [dict get $counts tiehi]}]
    set kinds [lmap {kind count} $counts {expr {$kind in {tielo tiehi} ? [continue] : "$kind $count"}}]
    set placed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
            incr placed
        }
    }
    puts "spares: [dict size $boxes] clusters, [expr {$cells - $ties}] spare cells and $ties tie cells,\
        [format %.2f [expr {100.0 * $cells / $placed}]]% of $placed placed cells"
    puts "spares: by kind [join $kinds {, }]"
    puts [format "spares: farthest of %d registers from a cluster %.1f um (%s), reach %.1f um" \
        $registers [expr {$farthest / $unit}] $farthest_name $reach]
}
