# Flow stage runner

set flow_root $::env(FLOW_ROOT)
source [file join $flow_root flow common kit.tcl]
source [file join $flow_root flow common stage.tcl]
source [file join $flow_root flow common grid.tcl]
source [file join $flow_root flow $::env(FLOW_BLOCK) setup.tcl]

puts "stage $::env(FLOW_STAGE) of $::env(FLOW_BLOCK)"
source [file join $flow_root flow $::env(FLOW_BLOCK) $::env(FLOW_STAGE).tcl]
