# Functional mode with extra setup uncertainty

source [file join [file dirname [info script]] .. .. constraints caldera_lsu func_1000.sdc]

# Raise the setup uncertainty of clk past the slack of the final layout
set_clock_uncertainty -setup 100 [get_clocks clk]
