# Floorplan, scan and spare cell targets

source [file join $::env(FLOW_ROOT) flow common kit.tcl]
set block_name $::env(CHECK_BLOCK)
source [file join $::env(FLOW_ROOT) flow $block_name setup.tcl]
source [file join $::env(FLOW_ROOT) flow common spares.tcl]

# Targets of each level
switch $block_name {
    lsu_bank {
        set utilization_range {52 62}
        set macro_count 8
        set column_plan {west MY east R0}
        set pin_plan {
            lane_*     left {0 93}
            scan_*     left {0 186.1}
            order_*    left {0 186.1}
            bist_*     left {0 186.1}
            clk        left {0 186.1}
            rst_n      left {0 186.1}
        }
        set channel_max 10.0
        set layer_limit M6
        set supply_pin_layers M6
        set chain_bits {0 16}
        set chain_limit 300
        set spare_clusters 16
    }
    caldera_lsu {
        set utilization_range {70 85}
        set macro_count 4
        set column_plan {}
        set macro_plan {
            u_bank0 MY   {north west}
            u_bank1 R0   {north east}
            u_bank2 R180 {south west}
            u_bank3 MX   {south east}
        }
        set pin_plan {
            req_*      top    {0 226}
            ret_*      top    {0 226}
            rast_*     top    {0 60}
            tile_*     bottom {0 226}
            ring_*     bottom {0 226}
            scan_*     bottom {0 226}
            clk        left   {202.2 210.4}
            rst_n      bottom {0 226}
        }
        set channel_max 10.0
        set layer_limit M7
        set supply_pin_layers M9
        set chain_bits {64 rest}
        set chain_limit 300
        set spare_clusters 38
    }
    default {
        error "check_floorplan: no targets for $block_name"
    }
}

# Take the synchronizers' first stages from the flow's settings, where the level has any
if {![info exists sync_first_stage]} {
    set sync_first_stage {}
}

set failures 0
set checks 0

proc verdict {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Read the abstracts and the placed design
set lefs {}
if {$block_name eq "caldera_lsu"} {
    lappend lefs $::env(BANK_LEF)
}
read_kit_lefs $lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
# Measure against the die, since rows cut around macros shrink the core that a DEF gives back
set core [$block getDieArea]

# Count a macro as flush with an edge when no row fits between them
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Sort instances into macros, taps and logic
set macros {}
set logic {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend logic $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# Hold the utilization to the outline's derivation
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    "[format %.1f $utilization]% of [format %.0f $core_area] um2 (cells [format %.0f $cell_area], macros [format %.0f $macro_area]), allowed $low to $high"

# Check each named macro's orientation and quadrant of the die
if {[info exists macro_plan]} {
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach {pattern orientation quadrant} $macro_plan {
        set matched 0
        foreach inst $macros {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            incr matched
            set box [$inst getBBox]
            set found [list [expr {[$box yMin] >= $middle_y ? "north" : "south"}] \
                [expr {[$box xMin] >= $middle_x ? "east" : "west"}]]
            verdict "macro [$inst getName]" \
                [expr {[$inst getOrient] eq $orientation && $found eq $quadrant}] \
                "[$inst getOrient] (want $orientation), $found (want $quadrant)"
        }
        verdict "macro plan $pattern" [expr {$matched == 1}] "$matched instances match"
    }
}

# Check the two macro columns: orientation, east column flush east, both flush north and south
if {[llength $column_plan]} {
    set columns {}
    foreach inst $macros {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set edges [lsort -integer [dict keys $columns]]
    verdict "macro columns" [expr {[llength $edges] == 2}] "[llength $edges] columns"
    foreach x $edges {column orientation} $column_plan {
        if {$x eq ""} {
            continue
        }
        set stack [dict get $columns $x]
        set wrong {}
        set low [[lindex $stack 0] getBBox]
        set high $low
        foreach inst $stack {
            if {[$inst getOrient] ne $orientation} { lappend wrong [$inst getName] }
            set box [$inst getBBox]
            if {[$box yMin] < [$low yMin]} { set low $box }
            if {[$box yMax] > [$high yMax]} { set high $box }
        }
        set flush [expr {[$low yMin] - [$core yMin] < $row_height && [$core yMax] - [$high yMax] < $row_height}]
        if {$column eq "east"} {
            set flush [expr {$flush && [$high xMax] == [$core xMax]}]
        }
        verdict "macro column $column" [expr {[llength $wrong] == 0 && $flush && [llength $stack] == 4}] \
            "[llength $stack] macros, [llength $wrong] not $orientation, flush [expr {$flush ? "yes" : "no"}]"
    }
    if {[llength $edges] == 2} {
        set west_box [[lindex [dict get $columns [lindex $edges 0]] 0] getBBox]
        set east_box [[lindex [dict get $columns [lindex $edges 1]] 0] getBBox]
        set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
        verdict "logic channel" [expr {abs($gap - $macro_column_gap) <= 2.0}] \
            "[format %.2f $gap] um between the columns, plan [format %.1f $macro_column_gap]"
    }
}

verdict "macro count" [expr {[llength $macros] == $macro_count}] "[llength $macros] macros, want $macro_count"

# Keep logic out of the halos and the channels between stacked macros
set keepouts {}
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set gaps {}
foreach first $macros {
    set a [$first getBBox]
    set above ""
    foreach second $macros {
        set b [$second getBBox]
        if {$first eq $second || [$a xMin] != [$b xMin] || [$b yMin] < [$a yMax]} {
            continue
        }
        if {$above eq "" || [$b yMin] < [$above yMin]} {
            set above $b
        }
    }
    if {$above ne ""} {
        lappend gaps [format %.2f [microns [expr {[$above yMin] - [$a yMax]}]]]
        lappend keepouts [list [$a xMin] [$a yMax] [$a xMax] [$above yMin]]
    }
}
set wide [lmap gap $gaps {expr {$gap > $channel_max ? $gap : [continue]}}]
verdict "plain channels" [expr {[llength $gaps] > 0 && [llength $wide] == 0}] \
    "[llength $gaps] between stacked macros, widths [lsort -unique $gaps] um, limit $channel_max"
set intruders {}
foreach inst $logic {
    set box [$inst getBBox]
    foreach area $keepouts {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in macro halos or channels [lrange $intruders 0 4]"

# Put each port group on its edge and span
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] == [$die xMin]} { return [list left [microns [$box yMin]]] }
        if {[$box xMax] == [$die xMax]} { return [list right [microns [$box yMin]]] }
        if {[$box yMin] == [$die yMin]} { return [list bottom [microns [$box xMin]]] }
        if {[$box yMax] == [$die yMax]} { return [list top [microns [$box xMin]]] }
        return [list inside 0]
    }
    return [list none 0]
}
foreach {pattern edge span} $pin_plan {
    set wrong {}
    set matched 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
            continue
        }
        incr matched
        lassign [pin_edge $bterm] found offset
        lassign $span first last
        if {$found ne $edge || $offset < $first || $offset > $last} {
            lappend wrong "[$bterm getName] $found [format %.1f $offset]"
        }
    }
    verdict "pins $pattern" [expr {$matched > 0 && [llength $wrong] == 0}] \
        "$matched on $edge $span, [llength $wrong] misplaced [lrange $wrong 0 3]"
}

# Check pin and supply layers against the routing settings
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
verdict "routing layer settings" [expr {$top_signal eq $layer_limit && $top_clock eq $layer_limit}] \
    "signal layers $signal_layers, clock layers $clock_layers, limit $layer_limit"
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_layers} { lappend supply_layers $layer }
            } elseif {[lsearch $layer_order $layer] > [lsearch $layer_order $layer_limit]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict "pin layers" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $layer_limit"
verdict "supply pin layers" [expr {$supply_layers eq $supply_pin_layers}] "supply pins on {$supply_layers}, want {$supply_pin_layers}"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }

    # Walk the wire's paths and vias, since a routed wire gives its shapes to Tcl only through a decoder
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > [lsearch $layer_order $layer_limit]} {
            incr high_wires
            break
        }
    }
}
verdict "wire layers" [expr {$high_wires == 0}] "$high_wires signal nets with wires above $layer_limit"

# Trace every chain from its input port to its output port, through the buffers and inverters that repair shares with the logic
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc trace_chain {in_port out_port} {
    global sync_first_stage
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set flops {}
    while {1} {
        set loads [chain_loads $net]
        set next ""
        set ends 0
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq $out_port} { set ends 1 }
            } else {
                set next [$load getInst]
            }
        }
        if {$ends || $next eq ""} {
            break
        }
        if {[llength $flops] > 10000} {
            return [list -1 loop]
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list [llength $flops] open]
        }
    }
    if {!$ends} {
        return [list [llength $flops] "ends away from $out_port"]
    }
    if {$sync_first_stage ne "" && [string match $sync_first_stage [[lindex $flops end] getName]]} {
        return [list [llength $flops] "ends on a synchronizer's first stage"]
    }
    return [list [llength $flops] ok]
}
# Give the spine every scan port above the banks' chains
set scan_ports 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr scan_ports
    }
}
set total 0
set lengths {}
foreach {first count} $chain_bits {
    if {$count eq "rest"} {
        set count [expr {$scan_ports - $first}]
    }
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lassign [trace_chain "scan_in\[$bit\]" "scan_out\[$bit\]"] length state
        lappend lengths $length
        incr total $length
        verdict "chain $bit" [expr {$state eq "ok" && $length > 0 && $length <= $chain_limit}] \
            "$length flops, $state"
    }
}
set scan_flops 0
foreach inst $logic {
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
verdict "chain cover" [expr {$total == $scan_flops}] "$total of $scan_flops scan flops in chains"

# Sort the spare cells by cluster and kind
set spares [dict create]
set spare_kinds [dict create]
set spare_boxes [dict create]
foreach inst $logic {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> cluster kind]} {
        continue
    }
    dict lappend spares $cluster $inst
    dict lappend spare_kinds $kind $inst
    set box [$inst getBBox]
    if {[dict exists $spare_boxes $cluster]} {
        lassign [dict get $spare_boxes $cluster] x0 y0 x1 y1
        dict set spare_boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set spare_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Hold each kind to the plan's count and master
set plan [list tielo $spare_tie_low 1 tiehi $spare_tie_high 1]
foreach {kind master count level} $spare_mix {
    lappend plan $kind $master $count
}
set wrong {}
set found {}
foreach {kind master count} $plan {
    set insts [expr {[dict exists $spare_kinds $kind] ? [dict get $spare_kinds $kind] : {}}]
    set others [lmap inst $insts {expr {[[$inst getMaster] getName] eq $master ? [continue] : $inst}}]
    lappend found "$kind [llength $insts]"
    if {[llength $insts] != $spare_clusters * $count || [llength $others]} {
        lappend wrong "$kind [llength $insts] of [expr {$spare_clusters * $count}]"
    }
}
foreach kind [dict keys $spare_kinds] {
    if {$kind ni [lmap {name master count} $plan {set name}]} {
        lappend wrong "$kind unplanned"
    }
}
verdict "spare count" [expr {[dict size $spares] == $spare_clusters && [llength $wrong] == 0}] \
    "[dict size $spares] clusters of $spare_clusters planned, [join $found {, }][expr {[llength $wrong] ? ", off plan: [join $wrong {, }]" : ""}]"

# Keep every spare fixed
set loose {}
dict for {cluster insts} $spares {
    foreach inst $insts {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose "[$inst getName] [$inst getPlacementStatus]"
        }
    }
}
verdict "spare fixed" [expr {[llength $loose] == 0}] "[llength $loose] spare cells not fixed [lrange $loose 0 3]"

# Tie every spare input to its own cluster's tie cells, set and reset pins high, and keep clocks off every spare flop
proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$other getInst] getMaster] getName]]} {
            return [[$other getInst] getName]
        }
    }
    return ""
}
# Spares that a metal-only fix connected, listed one a line in CHECK_SPARES_USED, are counted and held fixed above but
# not held to the free spares' ties, open outputs and tied clocks; each one listed must be a spare of the layout.
set used_spares {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set channel [open $::env(CHECK_SPARES_USED)]
    set used_spares [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
    close $channel
    set unknown [lmap name $used_spares {
        expr {[regexp {^spare_\d+_[a-z0-9]+_\d+$} $name] && ![string match spare_*_tie?? $name] \
            && [[ord::get_db_block] findInst $name] ne "NULL" ? [continue] : $name}
    }]
    verdict "spares used" [expr {[llength $used_spares] > 0 && [llength $unknown] == 0}] \
        "[llength $used_spares] spares connected by a metal fix: [join $used_spares {, }][expr {[llength $unknown] ? "; not spares of the layout: [join $unknown {, }]" : ""}]"
}
set untied {}
set open_loads {}
set clocked {}
set inputs 0
set tie_fanout 0
dict for {cluster insts} $spares {
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $used_spares} {
            continue
        }
        if {[string match spare_*_tie?? $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set tie_fanout [expr {max($tie_fanout, [llength [[$iterm getNet] getITerms]] - 1)}]
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin eq "CLK"} {
                if {![string match spare_${cluster}_tie?? [tie_driver $iterm]]} {
                    lappend clocked "$name/$pin"
                }
            } elseif {[$iterm isInputSignal]} {
                incr inputs
                set want [expr {$pin in $spare_high_pins ? "spare_${cluster}_tiehi" : "spare_${cluster}_tie??"}]
                if {![string match $want [tie_driver $iterm]]} {
                    lappend untied "$name/$pin"
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    lappend open_loads "$name/$pin"
                }
            }
        }
    }
}
verdict "spare ties" [expr {$inputs > 0 && [llength $untied] == 0}] \
    "[llength $untied] of $inputs spare inputs other than clocks off their cluster's tie cells, largest tie fanout $tie_fanout [lrange $untied 0 3]"
verdict "spare outputs" [expr {[llength $open_loads] == 0}] "[llength $open_loads] spare outputs with a load [lrange $open_loads 0 3]"
set spare_flops [llength [lmap inst $logic {expr {[string match spare_* [$inst getName]] && [$inst getName] ni $used_spares \
    && [$inst findITerm CLK] ne "NULL" ? 1 : [continue]}}]]
verdict "spare clocks" [expr {$spare_flops > 0 && [llength $clocked] == 0}] \
    "[llength $clocked] of $spare_flops spare flops clocked [lrange $clocked 0 3]"

# Hold every register within reach of a cluster's centre, measured along x and y
set centres [lmap {cluster box} $spare_boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}]
set farthest 0.0
set farthest_name ""
set registers 0
set beyond 0
foreach inst $logic {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach centre $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    set nearest [microns $nearest]
    if {$nearest > $spare_reach} {
        incr beyond
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
verdict "spare reach" [expr {$registers > 0 && $beyond == 0}] \
    "$beyond of $registers registers beyond $spare_reach um of a cluster, farthest [format %.1f $farthest] um ($farthest_name)"

puts "$checks checks, $failures failed"
if {$failures} {
    exit 1
}
