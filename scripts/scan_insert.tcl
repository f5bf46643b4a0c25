# Scan flop replacement

# Return the scan flop that stands in for a plain flop, or an empty string
proc scan_master_for {name} {
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $name -> edge flavour]} {
        return SDF${edge}x4_ASAP7_75t_$flavour
    }
    return ""
}

# Swap every plain flop for its scan twin and tie its enable to the scan enable
proc scan_replace_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set inverted 0
    set kept {}

    foreach inst [$block getInsts] {
        set old_master [$inst getMaster]
        set scan_name [scan_master_for [$old_master getName]]
        if {$scan_name eq ""} {
            if {[string match {*DFF*} [$old_master getName]]} {
                lappend kept [$inst getName]
            }
            continue
        }
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "scan_replace_flops: no master $scan_name in the libraries"
        }

        # Record the connections, then rebuild the flop under its own name
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set parent [$inst getModule]
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        if {$parent ne "NULL" && $parent ne [$block getTopModule]} {
            $parent addInst $scan_inst
        }

        # Reconnect data and clock, and drive the plain output through an inverter where the flop had Q
        foreach {pin net} $connections {
            if {$pin eq "Q"} {
                set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_q_inverter]
                set qn_net [odb::dbNet_create $block ${name}_qn]
                [$scan_inst findITerm QN] connect $qn_net
                [$inverter findITerm A] connect $qn_net
                [$inverter findITerm Y] connect $net
                incr inverted
            } else {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }

    puts "scan: $swapped flops replaced, $inverted with an output inverter"
    if {[llength $kept]} {
        puts "scan: [llength $kept] flops stay outside the chains (asynchronous set or reset)"
    }
    return $swapped
}
