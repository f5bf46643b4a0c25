# START_IGNORED in MBIST_CTRL

# Compare the ring node's registers with the resynthesized netlist
set netlist [read_netlist $::env(ECO_NETLIST)]
set added [new_registers $netlist u_reg_ring.]
set new_register {u_reg_ring.start_ignored_q$_DFFE_PP_}
puts "eco: registers of the ring node that the base lacks: [join $added {, }]"
if {$added ne [list $new_register]} {
    error "eco: expected $new_register alone as a new register"
}
lassign [dict get $netlist $new_register] master pins
puts "eco: next state of $new_register in the new netlist"
print_cone $netlist [dict get $pins D] 2
set read_register {u_reg_ring.read_data_q[3]$_DFFE_PP_}
lassign [dict get $netlist $read_register] master pins
puts "eco: next state of $read_register in the new netlist"
print_cone $netlist [dict get $pins D] 2

# Find the nets that the change joins in the base
# The flip-flops have QN alone, so mbist_start is joined inverted and mbist_running through its existing inverter.
set start_register {u_reg_ring.mbist_start$_DFF_P_}
set running_register {u_mbist.mbist_running$_DFFE_PP_}
set start_n [pin_net $start_register QN]
set running [register_output $running_register]
set core_reset [pin_net {u_reg_ring.u_core_reset_sync.meta_q$_DFF_P_} D]
puts "eco: mbist_start inverted on [$start_n getName], mbist_running on [$running getName],\
    the ring node's rst_n on [$core_reset getName]"

# Find the select of MBIST_CTRL, the AND3 of the three inverted address synchronizer outputs
set address_qn {}
foreach bit {0 1 2} {
    lappend address_qn [pin_net "u_reg_ring.g_addr_sync\[$bit\].u_sync.sync_q\$_DFF_P_" QN]
}
set select ""
foreach iterm [loads_through_buffers [lindex $address_qn 0]] {
    set inst [$iterm getInst]
    if {![string match AND3* [[$inst getMaster] getName]]} {
        continue
    }
    set sources [lsort [lmap pin {A B C} {net_above_buffers [[$inst findITerm $pin] getNet]}]]
    if {$sources eq [lsort $address_qn]} {
        set select [[$inst findITerm Y] getNet]
    }
}
if {$select eq ""} {
    error "eco: no select of MBIST_CTRL among the loads of the address synchronizers"
}
puts "eco: MBIST_CTRL selected on [$select getName]"

# Find bit 3 of FAIL_LO, FAIL_HI and CYCLES, which the AO332 in front of read_data_q[3] takes twice for its enable term
set read_mux [[driver_iterm [pin_net $read_register D]] getInst]
set other_bit [[$read_mux findITerm A2] getNet]
if {![string match AO332* [[$read_mux getMaster] getName]] || [[$read_mux findITerm A3] getNet] ne $other_bit \
    || [llength [$other_bit getITerms]] != 3} {
    error "eco: [$read_mux getName] in front of $read_register is not the AO332 with A2 and A3 on one net alone"
}
puts "eco: read data bit 3 of the other core registers on [$other_bit getName] into [$read_mux getName]/A2 and A3"

# Pick the nearest cluster that has every kind free, measured to the cells the fix joins
set joined [list [find_inst $start_register] $read_mux]
foreach net [list $running $core_reset $select $other_bit] {
    lappend joined [[driver_iterm $net] getInst]
}
set kinds {sdff oai21 aoi21 inv ao22}
set costs {}
dict for {cluster centre} [spare_clusters] {
    if {"" in [lmap kind $kinds {free_spare $cluster $kind}]} {
        continue
    }
    set cost 0.0
    foreach inst $joined {
        set cost [expr {$cost + [manhattan $centre [inst_centre $inst]]}]
    }
    lappend costs [list $cluster $cost]
}
set costs [lsort -real -index 1 $costs]
lassign [lindex $costs 0] cluster cost
puts [format "eco: cluster %s nearest, %.1f um in all from its centre to the %d cells the fix joins; next %s" \
    $cluster $cost [llength $joined] [join [lmap entry [lrange $costs 1 2] {format "cluster %s %.1f um" {*}$entry}] {, }]]

# Take ECO_CLUSTER instead where it is given
if {[info exists ::env(ECO_CLUSTER)]} {
    set cluster $::env(ECO_CLUSTER)
    if {[lsearch -index 0 $costs $cluster] < 0} {
        error "eco: cluster $cluster lacks a free spare of one of the kinds $kinds"
    }
    puts "eco: cluster $cluster taken from ECO_CLUSTER"
}
foreach kind $kinds {
    set spare($kind) [free_spare $cluster $kind]
}
puts "eco: cluster $cluster used"

# Take the clock from the nearest leaf of clk that drives registers of the ring node
set flop_centre [inst_centre [find_inst $spare(sdff)]]
set leaves [dict create]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match u_reg_ring.* [$inst getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        dict set leaves [[$clock_pin getNet] getName] 1
    }
}
set clock_leaf ""
foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    if {[[net_above_buffers $net] getName] ne "clk"} {
        continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
        set distance [manhattan $flop_centre [inst_centre [$iterm getInst]]]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    puts [format "eco: clock leaf %s, %d pins, nearest %.1f um" $name [llength [$net getITerms]] $nearest]
    if {$clock_leaf eq "" || $nearest < $clock_distance} {
        set clock_leaf $net
        set clock_distance $nearest
    }
}
puts [format "eco: %s/CLK onto %s, %.1f um away" $spare(sdff) [$clock_leaf getName] $clock_distance]

# Build the register: start_ignored_q <= rst_n & (mbist_start ? mbist_running : start_ignored_q)
# The OAI21 forms the terms that load 0, ~rst_n | mbist_start & ~mbist_running, and the AOI21 adds the hold term
# ~mbist_start & ~start_ignored_q and inverts. The sdff is used rather than the dffr, because the RTL resets the
# register synchronously like the rest of the ring node, and the dffr's asynchronous RESETN would change its reset.
# SE and SI stay tied low, so the register is on no scan chain and no chain changes length or parity.
set next_state [odb::dbNet_create $block eco_start_ignored_next]
set clear [odb::dbNet_create $block eco_start_ignored_clear]
set flop_qn [odb::dbNet_create $block eco_start_ignored_qn]
set flop_q [odb::dbNet_create $block eco_start_ignored_q]
move_pin $spare(oai21) A1 $start_n
move_pin $spare(oai21) A2 $running
move_pin $spare(oai21) B $core_reset
move_pin $spare(oai21) Y $clear
move_pin $spare(aoi21) A1 $start_n
move_pin $spare(aoi21) A2 $flop_qn
move_pin $spare(aoi21) B $clear
move_pin $spare(aoi21) Y $next_state
move_pin $spare(sdff) D $next_state
move_pin $spare(sdff) CLK $clock_leaf
move_pin $spare(sdff) QN $flop_qn

# Add MBIST_CTRL's bit 3 to the other registers' bit 3 ahead of the enable term
# A2 of the AO22 stays on the tie-high net, so its A term passes the other registers' bit 3 unchanged.
set read_bit [odb::dbNet_create $block eco_read_data_3]
move_pin $spare(inv) A $flop_qn
move_pin $spare(inv) Y $flop_q
move_pin $spare(ao22) A1 $other_bit
move_pin $spare(ao22) B1 $select
move_pin $spare(ao22) B2 $flop_q
move_pin $spare(ao22) Y $read_bit
move_pin [$read_mux getName] A2 $read_bit
move_pin [$read_mux getName] A3 $read_bit

# Print the mapping
report_spare_pins $spare(sdff) "start_ignored_q, off the scan chains with SE and SI tied low"
report_spare_pins $spare(oai21) "clear term, ~rst_n | mbist_start & ~mbist_running"
report_spare_pins $spare(aoi21) "next state of start_ignored_q"
report_spare_pins $spare(inv) "start_ignored_q from QN"
report_spare_pins $spare(ao22) "read_data\[3\] with MBIST_CTRL bit 3 added"
set eco_used [lmap kind $kinds {set spare($kind)}]
