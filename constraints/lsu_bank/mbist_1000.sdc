# lsu_bank MBIST mode, 1.0 GHz grade (1000 ps clk)

set clk_period 1000
# Port budgets split this period
set budget_period $clk_period
source [file join [file dirname [info script]] clock.tcl]

# Hold scan off during the march
set_case_analysis 0 [get_ports scan_en]

# Give the collars the macros
# The register holds 1 while the march runs, and its flip-flop has only the inverted output.
set_case_analysis 0 [get_pins {bist_active_q*/QN}]

source [file join [file dirname [info script]] ports.tcl]
