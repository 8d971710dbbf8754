# Layout settings of the SBE tile

set design_top sbe_tile
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# outline
set die_height 172.8
set die_margin_x 1.08
set die_margin_y 1.35
set target_utilization 0.48
set cell_growth 0.15
set width_step 0.432

# macros
set coupling_master fakeram_256x64
set state_master fakeram7_64x28
set coupling_index_regexp {(\d+)}
set macro_gap 0.54
set macro_halo_x 2.16
set macro_halo_y 1.08

# The update unit settles just north of the port registers on the south edge,
# so the state macro sits a quarter of the way up the band, not in its middle.
set state_macro_height 0.25

# Width of the guide beside each coupling macro that holds its T1 registers
set t1_guide_width 8.0

# routing
set min_routing_layer M2
set max_routing_layer M6

# pins
set ring_pin_layer M6
set ring_pin_periods 4
set south_pin_layer M5
set side_pin_layer M6

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
set m6_strap_offset 4.0

# scan
set scan_chain_count 4
# Reset synchronizer flops and synchronizer first stages stay off the chains
set scan_exclude_regexp {reset_sync|(^|\.)stage1(\\?\[|\$|$)}

# placement
set place_density 0.60
set max_fanout 24
