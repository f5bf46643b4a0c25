# Block synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so registers and clock gates stay off SLVT
foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        if {$vt eq "SLVT" && $family eq "SEQ"} {
            continue
        }
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]] {
            read_liberty $lib
        }
    }
}

# Read the SRAM last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib

# Bar cells that scan or routing cannot take
# DFFHQx4 and DFFLQx4 have no scan twin, and the SDF cells go in only at scan replacement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# Keep registers under their source names
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Infer no clock gates
# The RTL gates its large register groups through clock_gate, whose test enable is scan_en; an inferred gate would have its test enable tied low and stop its registers during shift.
# Read the RTL
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

# Write the netlist and the hints for equivalence
write_netlist $out/$top.v
write_hints $out/hints

# Point the flow at the same constraints
set sdc_file [open $out/$top.sdc w]
puts $sdc_file "source [file normalize $::env(SYNTH_SDC)]"
close $sdc_file

# Report size and timing
report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/checks.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
