# caldera_lsu MBIST mode, 1.0 GHz grade (1000 ps clk)

set clk_period 1000
# Port budgets are shares of this period
set budget_period $clk_period
set ring_period 5000
source [file join [file dirname [info script]] clocks.tcl]

# Hold scan off during the march
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Give the collars the macros
# The register holds 1 while the march runs, and its flip-flop has only the inverted output.
set_case_analysis 0 [get_pins {u_mbist.bist_active_q*/QN}]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
