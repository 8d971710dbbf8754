# Layout settings of the SBE engine top

set design_top sbe_engine
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# tiles
set partition_master sbe_tile
set tile_name_regexp {^u_tile(\d+)$}
set tile_columns 4
set tile_channel_x 8.64
set tile_channel_y 8.64

# outline
set die_margin_x 1.08
set die_margin_y 1.35
set tile_margin_x 4.032
set tile_margin_north 2.88
set strip_height 39.69
set strip_gap 2.16
set channel_repeater_rows 1

# Tapcell keeps this far from the tiles, which stand above the strip's rows
set macro_halo_x 2.16
set macro_halo_y 1.08

# routing
set min_routing_layer M2
set max_routing_layer M7

# pins
set south_pin_layer M5
set west_pin_layer M4
set stream_pin_margin 4.0
set register_file_width 24.0
set stream_register_height 8.1

# taps
set tap_distance 25

# power grid
set power_grid_builder build_partition_grid
set partition_pin_layer M6
set top_supply_layer M9
set rail_width 0.018
set m7_strap_width 0.288
set m7_strap_spacing 2.412
set m7_strap_pitch 5.4
set m7_strap_offset 1.35
set m8_strap_width 1.6
set m8_strap_periods 2
set m9_strap_width 1.6
set m9_strap_spacing 7.04
set m9_strap_pitch 17.28
set m9_strap_offset 6.0
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# M8 and M9 have no resistance in the platform, which the grid analysis needs
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Drop estimate at placement: each tile draws its budget (16.5 mW of macros and
# about 30 mW of logic and clock tree), the strip its vectorless power
set supply_voltage 0.7
set partition_power_w 0.0465

# scan
# The chains are ordered again leaf by leaf once the clock tree is built
set scan_order_by_leaf 1
set scan_chain_count 2
set scan_first_chain 4
# The reset synchronizers and the AHB port's data phase flags and refused
# flops keep their asynchronous clear and stay off the chains
set scan_exclude_regexp {^u_(core|fabric)_reset\.|^u_regs\.(even|odd)_(phase|refused)\$}
set scan_end_exclude_regexp {(^|\.)stage1(\\?\[|\$|$)}
# Chains are filled clock by clock, so chain 4 holds the hclk flops, a lockup
# latch and then clk flops, and chain 5 the rest of the clk flops
set scan_domain_order {hclk clk}
set scan_lockup_master DLLx1_ASAP7_75t_L

# placement
set place_density 0.60
set max_fanout 24
set place_repair_setup 1
