# caldera_lsu settings

set block_lefs [list $::env(BANK_LEF)]
set block_libs [list $::env(BANK_LIB)]

# Floorplan, in rows of 0.27 um and sites of 0.054 um
set spine_sites 741
set south_band_rows 60
set bank_gap_rows 30
set north_band_rows 89
set macro_halo_x 1.0
set macro_halo_y 4.1
set tap_distance 25
set raster_pin_span {2 40}
set pin_layers_across M4
set pin_layers_up {M5 M7}
set pin_spacing 0.25

# Bank orientations, so that every bank's lane pins face the die centre
set bank_plan {
    u_bank0 north west MY
    u_bank1 north east R0
    u_bank2 south west R180
    u_bank3 south east MX
}

# Power grid
set strap_pitch 5.4
set ladder_strap_width 0.544
set upper_strap_width 1.6
set upper_strap_pitch 10.8
set v6_cut_pitch {0.078 0.078}
set v8_cut_pitch {0.114 0.114}
set supply_pin_layer M9

# Placement and scan
set place_density 0.65
set max_fanout 24
set spine_chain_first 64
set spine_chains 32
set sync_first_stage {*meta_q*}

# The resets carry set_max_delay instead of an input delay, which check_setup still lists with their first stages
set bounded_inputs {rst_n ring_rst_n *_reset_sync.u_sync.meta_q*/D}

# Registers stay off SLVT, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDF*_ASAP7_75t_SL}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Pictures, in microns a pixel
set picture_resolution 0.25
