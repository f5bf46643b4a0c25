# caldera_lsu settings

# Views of the routed bank, one Liberty file a corner
set block_lefs [list $::env(BANK_LEF)]
set block_libs [list [file join $::env(BANK_VIEWS) lsu_bank_@.lib]]

# Floorplan, in rows of 0.27 um and sites of 0.054 um
set spine_sites 741
set south_band_rows 60
set bank_gap_rows 30
set north_band_rows 89
set macro_halo_x 1.0
set macro_halo_y 4.1
set tap_distance 25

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

# Bump sites in um, VDD where column and row add up to an even number
set bump_origin {15 12}
set bump_pitch 36
set bump_columns 6
set bump_rows 12
set bump_pad 16

# Placement and scan
set place_density 0.65
set max_fanout 24

# Nets whose pins span more than this after the first placement, in um, and the layers that they keep to: M4 to M7, so
# that long runs take M5 and M7 and their turns in the port bands keep M4 and M6
# Nets to the bank pins stay free, since their last gcell at the bank's edge has no M4 track but the pin's, and with
# them global routing overflowed on 16 such gcells (run P16). From 40 um on, 4,250 nets crowded M5 and M7 in the spine.
set long_net_length 100
set long_net_layers M4-M7
set long_net_skip_masters lsu_bank

# Overflow at and under which the timing-driven placement keeps its own repairs: none, since on the half-spread
# placement under ideal clocks they held twice the repair buffers that the repairs after placement need (run P16)
set placement_repair_overflow 0
set spine_chain_first 64
set sync_first_stage {*meta_q*}

# Spare cells, eight clusters across each band and two columns up the spine
set spare_pitch {25 36}
set spare_reach 30

# The resets carry set_max_delay instead of an input delay, which check_setup still lists with their first stages
set bounded_inputs {rst_n ring_rst_n *_reset_sync.u_sync.meta_q*/D}

# Registers stay off SLVT, as in synthesis, and the clock inverters off data paths
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* CKINV* ICG* DFF* DHL* DLL* SDF*_ASAP7_75t_SL}

# Corners of every stage from the clock tree on
set flow_corners {slow fast}

# Clock tree, in ps, of LVT buffers, whose shorter delay leaves less to the derates on paths that part in the tree

# One tap at the spine's centre, since the builder balances only within one net, and eight taps at fixed heights
# left their trees between 48 and 218 ps deep under the clock gates (run P11)
set spine_taps 1
set spine_node_buffer BUFx16f_ASAP7_75t_L
set spine_tap_buffer BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set bank_feed_buffer BUFx12f_ASAP7_75t_L
set bank_delay_buffer BUFx4_ASAP7_75t_L

# Inputs that the repairs hold against each corner's own reference register, the sign-off's, by the chip's share of clock
# skew at the block's pins (10 ps), on top of each repair's own hold margin; the ring chain's scan input is on ring_clk
set input_hold_groups {clk {req_* rast_* tile_* scan_in*} ring_clk {ring_in_* scan_in[103]}}
set input_hold_exclude {clk {scan_in[103]}}
set input_hold_allowance 10

# Margins of the repairs after the tree
set setup_margin 0
set hold_margin 2
# Repair only the ends that miss the hold margin, since the repair otherwise also pads every end that meets it narrowly
set hold_options {-hold_missed_only}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Keep 15% of every layer, since the spine beside the north banks overflowed with 25% kept
set layer_adjustments {M2-M7 0.15}

# Repair hold first on the global routes, since the setup repair takes itself back where it costs hold slack,
# and pad no ends there, where thousands lay within 2 ps and the padding broke setup
set route_repairs {hold setup hold}
set route_hold_margin 0

# Setup and hold slack that the ECO keeps in hand, hold with 8 ps since sign-off read scan paths 6.6 ps worse (run P11)
set eco_setup_margin 10
set eco_hold_margin 8
# Setup slack that the ECO keeps in hand on paths from the inputs: 20 ps, since the flat timing counts the port budgets
# from a bank register clocked about 8 ps after the top's own reference, and the sign-off read port paths 4 to 8 ps
# slower than the flow (run P18)
set eco_port_setup_margin 20

# Buffer that the ECO puts after the driver of a net over its slew limit
set slew_buffer BUFx4_ASAP7_75t_R

# Setup slack that the global route must reach before detailed routing, in ps
set route_slack_floor -50

# Decap fill in every threshold flavour, since the filler placement matches each gap's neighbours
set decap_cells {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend decap_cells DECAPx${size}_ASAP7_75t_$flavour
    }
}

# Row fill in every threshold flavour, since each has its own implant
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Pictures, in microns a pixel
set picture_resolution 0.25
