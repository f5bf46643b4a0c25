# lsu_bank functional mode

set clk_period 1000
source [file join [file dirname [info script]] clock.tcl]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
