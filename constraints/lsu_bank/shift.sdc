# lsu_bank scan shift mode

set clk_period 10000
source [file join [file dirname [info script]] clock.tcl]

# Hold scan on for shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
