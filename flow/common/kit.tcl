# ASAP7 kit views

if {[info exists ::env(FLOW_HOME)]} {
    set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
} else {
    set kit_dir /opt/orfs/flow/platforms/asap7
}
set kit_site asap7sc7p5t
set kit_tap TAPCELL_ASAP7_75t_R
set kit_macro fakeram_256x64

# Threshold flavours in the order of the cell LEFs
set kit_flavours {R L SL}
set kit_corner_tag {slow SS fast FF typical TT}

# Cell groups and the release date of each Liberty file
set kit_lib_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc read_kit_lefs {{block_lefs {}}} {
    global kit_dir kit_flavours kit_macro
    read_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
    foreach flavour $kit_flavours {
        read_lef [file join $kit_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    read_lef [file join $kit_dir lef $kit_macro.lef]
    foreach lef $block_lefs {
        read_lef $lef
    }
}

# Read one corner's Liberty, into that corner of the session when one is named
#   block_libs: views of hardened blocks, with @ standing for the corner's tag (SS, TT or FF)
proc read_kit_libs {corner {block_libs {}} {session_corner ""}} {
    global kit_dir kit_flavours kit_corner_tag kit_lib_groups kit_macro
    set tag [dict get $kit_corner_tag $corner]
    set files {}
    foreach flavour $kit_flavours {
        dict for {group date} $kit_lib_groups {
            set base [file join $kit_dir lib NLDM asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_${date}.lib]
            if {[file exists $base.gz]} {
                lappend files $base.gz
            } else {
                lappend files $base
            }
        }
    }

    # The macro has one typical view, derated in the SDC
    lappend files [file join $kit_dir lib NLDM $kit_macro.lib]
    foreach lib $block_libs {
        lappend files [string map [list @ $tag] $lib]
    }
    foreach file $files {
        if {$session_corner eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $session_corner $file
        }
    }
}

proc set_kit_layers_rc {} {
    global kit_dir
    source [file join $kit_dir setRC.tcl]
}

proc make_kit_tracks {} {
    global kit_dir
    source [file join $kit_dir openRoad make_tracks.tcl]
}

# Constraints of one mode of a level at a speed grade (1000 or 1100, in MHz): the functional and MBIST modes have a file
# for each grade, and the scan shift mode, at its own 10 ns clock, one file for both
proc mode_sdc {flow_root block mode grade} {
    if {$grade ni {1000 1100}} {
        error "mode_sdc: no speed grade $grade, only 1000 and 1100"
    }
    if {$mode eq "shift"} {
        return [file join $flow_root constraints $block shift.sdc]
    }
    return [file join $flow_root constraints $block ${mode}_$grade.sdc]
}

# The grade of a session: FLOW_GRADE, which each make rule passes
proc session_grade {} {
    if {![info exists ::env(FLOW_GRADE)]} {
        error "FLOW_GRADE is not set: name the speed grade, 1000 or 1100"
    }
    return $::env(FLOW_GRADE)
}
