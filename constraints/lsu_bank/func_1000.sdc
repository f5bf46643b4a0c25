# lsu_bank functional mode, 1.0 GHz grade (1000 ps clk)

set clk_period 1000
# Port budgets split this period
set budget_period $clk_period
source [file join [file dirname [info script]] clock.tcl]

# Hold scan off in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
