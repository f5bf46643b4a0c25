# lsu_bank scan shift mode, both grades

set clk_period 10000
# Functional port budgets as at the 1.0 GHz grade, with the scan ports at their share of the shift clock
set budget_period 1000
source [file join [file dirname [info script]] clock.tcl]

# Hold scan on for shifting
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.tcl]
