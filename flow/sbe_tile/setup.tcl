# Layout settings of the SBE tile

set design_top sbe_tile
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# outline
set die_height 172.8
set die_margin_x 1.08
set die_margin_y 1.35
set target_utilization 0.48
# Scan flops, the clock tree and the repairs grow the synthesized cell area by
# about 20% by the routed tile, now that hold repair pads only the paths that
# miss (1,447.3 um2 synthesized, 1,741.8 um2 routed with the 3.5% lower outline)
set cell_growth 0.20
set width_step 0.432
# The outline goal of the tile is 16,498 um2, that is 95.472 x 172.800 um: the
# width follows the cell area up to that and no further. The routed tile is then
# held to 48% by make check-targets.
set max_die_width 95.472

# macros
set coupling_master fakeram_256x64
set state_master fakeram7_64x28
set coupling_index_regexp {(\d+)}
set macro_gap 0.54
set macro_halo_x 2.16
set macro_halo_y 1.08

# The update unit settles just north of the port registers on the south edge,
# so the state macro sits about a quarter of the way up the band, not in its
# middle. The floorplan moves it onto the nearest M6 strap pair.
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

# The top is built against the tile's abstract, so the south pins are frozen at
# their places there (x of the pin centre in um, on the M5 tracks). The pin
# placer shifts them all whenever the rows around the state macro change.
# Pins missing from this list are left to the pin placer.
set south_pin_places {
  {result_energy[6]} 29.100 {result_energy[4]} 29.196 {result_energy[3]} 29.292
  {result_energy[2]} 29.388 {result_energy[5]} 29.484 {result_energy[1]} 30.060
  {result_energy[7]} 30.540 sched_pass 30.636 {sched_k2[9]} 30.732 {sched_k2[8]} 30.828
  {sched_k2[7]} 30.924 scan_en 31.020 {sched_k2[6]} 31.116 {result_energy[8]} 31.212
  {result_energy[0]} 31.308 {result_energy[11]} 31.404 {result_energy[9]} 31.500
  {result_energy[10]} 31.596 {sched_k2[5]} 31.692 {sched_k2[4]} 31.788
  {sched_k2[3]} 31.884 {sched_k2[15]} 31.980 {sched_k2[14]} 32.076
  {result_energy[23]} 32.172 {result_energy[22]} 32.268 {result_energy[12]} 32.364
  {result_energy[21]} 32.460 {result_energy[19]} 32.556 {result_energy[20]} 32.652
  {result_energy[13]} 32.748 {result_energy[14]} 32.844 {sched_k2[13]} 32.940
  {sched_k2[12]} 33.036 {sched_k2[10]} 33.132 {sched_k2[2]} 33.228
  {result_energy[18]} 33.324 {sched_k2[1]} 33.420 {result_energy[17]} 33.516
  {result_energy[15]} 33.612 {sched_k2[11]} 33.708 {result_energy[16]} 33.804
  {sched_k2[0]} 33.900 sched_flush 33.996 sched_first 34.092 result_valid 34.188
  {perf_latency[3]} 34.284 {perf_latency[2]} 34.380 {perf_latency[1]} 34.476
  {perf_latency[0]} 34.572 {load_data[41]} 34.668 {load_data[20]} 34.764
  {load_addr[7]} 34.860 {load_addr[6]} 34.956 {load_data[19]} 35.052
  {load_data[16]} 35.148 {load_data[12]} 35.244 {load_data[26]} 35.340
  {load_data[13]} 35.436 {load_data[11]} 35.532 {load_addr[5]} 35.628
  {load_macro[2]} 35.724 {load_data[18]} 35.820 {load_data[15]} 35.916
  {load_data[14]} 36.012 {load_addr[2]} 36.108 {load_macro[0]} 36.204 rst_n 36.300
  {load_data[17]} 36.396 {load_macro[1]} 36.492 load_valid 36.588
  {load_data[22]} 36.684 {load_data[24]} 36.780 {sched_k3[0]} 36.876
  {load_addr[0]} 36.972 {load_addr[1]} 37.068 {result_signs[36]} 37.164
  {load_addr[4]} 37.260 {load_data[27]} 37.356 {load_addr[3]} 37.452
  {load_data[30]} 37.548 {load_data[39]} 37.644 {load_data[21]} 37.740
  {load_data[23]} 37.836 {load_data[25]} 37.932 {result_signs[37]} 38.028
  {result_signs[45]} 38.124 {result_signs[20]} 38.220 {result_signs[21]} 38.316
  load_state 38.412 {result_signs[12]} 38.508 {result_signs[44]} 38.604
  {result_signs[13]} 38.700 {result_signs[28]} 38.796 {result_signs[29]} 38.892
  {result_signs[4]} 38.988 {result_signs[52]} 39.084 {load_data[4]} 39.180
  {load_data[7]} 39.276 {result_signs[53]} 39.372 {result_signs[5]} 39.468
  {load_data[9]} 39.564 {result_signs[60]} 39.660 {result_signs[61]} 39.756
  {result_signs[47]} 39.852 {result_signs[63]} 39.948 {sched_k3[1]} 40.044
  {result_signs[33]} 40.140 {result_signs[15]} 40.236 {sched_k3[13]} 40.332
  {sched_k3[2]} 40.428 {result_signs[31]} 40.524 {sched_k3[3]} 40.620
  {result_signs[55]} 40.716 {sched_k3[4]} 40.908 {sched_k3[5]} 41.004
  {sched_k3[14]} 41.100 {sched_k3[6]} 41.196 {result_signs[62]} 41.292
  {sched_k3[7]} 41.388 {result_signs[46]} 41.484 {sched_k3[8]} 41.580
  {sched_k3[12]} 41.676 sched_update 41.772 {sched_k3[9]} 41.868 {sched_k3[11]} 41.964
  {sched_k3[10]} 42.156 {sched_k3[15]} 42.348 {result_signs[56]} 42.540
  {result_signs[17]} 42.636 {result_signs[16]} 42.732 {result_signs[14]} 42.828
  {result_signs[30]} 43.500 {result_signs[8]} 43.596 {result_signs[40]} 43.692
  {result_signs[49]} 44.556 {sched_k1[14]} 44.748 {result_signs[0]} 44.844
  {result_signs[25]} 44.940 {result_signs[1]} 45.036 {sched_k1[9]} 45.132
  {sched_k1[15]} 45.228 {result_signs[48]} 45.324 {result_signs[34]} 45.420
  {sched_k1[13]} 45.516 {result_signs[54]} 45.612 {result_signs[7]} 45.708
  {result_signs[6]} 45.804 {sched_k1[8]} 45.900 {sched_k1[7]} 45.996
  {result_signs[51]} 46.092 {load_data[34]} 46.188 {sched_k1[6]} 46.284
  {sched_k1[12]} 46.380 {result_signs[57]} 46.476 {result_signs[3]} 46.572
  {sched_k1[5]} 46.668 {sched_k1[4]} 46.764 {sched_k1[3]} 46.860 {sched_k1[11]} 46.956
  {load_data[2]} 47.052 {result_signs[23]} 47.148 {load_data[3]} 47.244
  {sched_k1[2]} 47.340 {sched_k1[1]} 47.436 {result_signs[50]} 47.532
  {result_signs[38]} 47.628 {result_signs[10]} 47.724 {sched_k1[10]} 47.820
  {sched_k1[0]} 47.916 {result_signs[19]} 48.012 {result_signs[58]} 48.108
  {result_signs[43]} 48.204 {result_signs[42]} 48.300 {result_signs[2]} 48.396
  {load_data[0]} 48.492 {load_data[6]} 48.588 {load_data[1]} 48.684
  {load_data[8]} 48.780 {load_data[5]} 48.876 {load_data[31]} 48.972
  {load_data[40]} 49.068 {load_data[10]} 49.164 {load_data[44]} 49.260
  {load_data[43]} 49.356 {load_data[32]} 49.452 {load_data[53]} 49.548
  {load_data[38]} 49.644 {load_data[42]} 49.740 {load_data[33]} 49.836
  {load_data[36]} 49.932 {load_data[47]} 50.028 {load_data[50]} 50.124
  {load_data[37]} 50.220 {result_signs[59]} 50.316 {result_signs[22]} 50.412
  {result_signs[26]} 50.508 {load_data[49]} 50.604 {load_data[29]} 50.700
  {result_signs[18]} 50.796 {load_data[60]} 50.892 {result_signs[24]} 50.988
  {result_signs[27]} 51.084 {result_signs[11]} 51.180 {load_data[52]} 51.276
  {load_data[57]} 51.372 {load_data[28]} 51.468 {load_data[35]} 51.564
  {load_data[55]} 51.660 {load_data[51]} 51.756 {load_data[48]} 51.852
  {load_data[45]} 51.948 {load_data[46]} 52.140 {load_data[54]} 52.236
  {load_data[56]} 52.332 {load_data[58]} 52.428 {load_data[59]} 52.524
  {load_data[61]} 52.620 {load_data[62]} 52.716 {load_data[63]} 52.812
  {result_signs[32]} 52.908 {result_signs[35]} 53.004 {result_signs[39]} 53.100
  {result_signs[41]} 53.196 {result_signs[9]} 53.292 clk 53.388
}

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

# The state macro draws its whole current through its own M4 bars, so it gets
# M5 straps at four times the core density, joined to the M6 pair over it
set macro_grid_cells [list $state_master]
set macro_grid_pitch 1.08
set macro_grid_offset 0.2

# scan
# The chains are ordered again leaf by leaf once the clock tree is built
set scan_order_by_leaf 1
set scan_chain_count 4
# Reset synchronizer flops and synchronizer first stages stay off the chains
set scan_exclude_regexp {reset_sync|(^|\.)stage1(\\?\[|\$|$)}

# placement
set place_density 0.60
set max_fanout 24
