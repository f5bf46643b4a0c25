# caldera_lsu functional mode, 1.1 GHz grade (909 ps clk)

set clk_period 909
# Port budgets are shares of this period
set budget_period $clk_period
set ring_period 5000
source [file join [file dirname [info script]] clocks.tcl]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
