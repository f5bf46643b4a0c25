# caldera_lsu power grid

load_stage floorplan

# Join every supply pin to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M5, M6 straps where the spine and bands have cells, M8 and M9 over the whole die
# Sparse M7 straps carry M6 up to M8, since M6 and M8 both run east to west.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $ladder_strap_width -pitch $upper_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $upper_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts apart, because the default arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Join the M7 straps to the banks' M6 supply pins
define_pdn_grid -name banks -macro -cells lsu_bank -halo [list $macro_halo_x $macro_halo_x $macro_halo_x $macro_halo_x]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# Keep as supply pins only the M9 straps under the bump pads
keep_bump_pins $supply_pin_layer $bump_origin $bump_pitch $bump_columns $bump_rows $bump_pad {VDD VSS}

check_power_grid -net VDD
check_power_grid -net VSS

report_stage pdn
save_stage pdn
