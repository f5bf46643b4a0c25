# caldera_lsu scan shift mode

set clk_period 10000
set ring_period 10000
source [file join [file dirname [info script]] clocks.tcl]

# Hold scan on for shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
