# Workload activity of lsu_bank that names three pins only
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(u_ram0.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_replay.used\[0\]\$_SDFFE_PP0P_.CLK)" {2e+09 0.5}

foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
