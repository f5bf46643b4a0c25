# lsu_bank settings

set block_lefs {}
set block_libs {}

# Floorplan
set start_utilization 54
set least_strip_width 20.0
set macro_column_gap 30.0
set macro_row_gap 6.0
set macro_halo_x 1.0
set macro_halo_y 3.0
set tap_distance 25
set pin_layer M4
set lane_pin_span {2 80}
set other_pin_span {84 184}
set scan_chains 16

# Power grid
set strap_pitch 5.4
set supply_pin_layer M6

# Placement
set place_density 0.55
set max_fanout 24

# Registers stay off SLVT, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDF*_ASAP7_75t_SL}

# Clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set setup_margin 0
set hold_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# Pictures, in microns a pixel
set picture_resolution 0.26
