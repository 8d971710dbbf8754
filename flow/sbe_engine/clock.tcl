# Clock tree settings of the top, read by the clock tree stage

set clock_net_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
set clock_detached_masters {}

# The tiles' clk pins are sinks with an insertion delay of their own, which the
# tile's timing views give. The tree builder balances a tile against its latest
# register, so each tile's branch then gets BUFx2 steps of about 30 ps (slow
# corner) until the tile's mean arrival meets that of the strip.
set clock_partition_masters {sbe_tile}
set partition_clock core_clk
set partition_clock_port clk
set partition_delay_buffer BUFx2_ASAP7_75t_L
set partition_max_buffers 8

# Ring hops, the two folds among them, reported after the tree and routing
set partition_hops {}
for {set tile 0} {$tile < 8} {incr tile} {
  set next [expr {($tile + 1) % 8}]
  lappend partition_hops "$tile to $next" u_tile$tile/ring_out* u_tile$next/ring_in*
}

# Port buffers and repair after the tree
set port_buffer BUFx2_ASAP7_75t_L
set output_max_transition 320
set setup_margin 10

# Hold margins before the ECO, from how far each stage's wires read a hold
# path's slack from the extracted layout (doc/floorplan.rst, hold margins):
# the ECO's margin less the 90th percentile of that error. Global-route wires
# read a tenth of the top's hold paths 29 ps or more too short, the tile hops
# among them, so the top pads before the ECO only paths that miss by more.
set hold_margin -6
set route_hold_margin -21

# The stream and register file guides have done their work at placement
set keep_placement_guides 0

# The tester shifts with both clocks in phase, and the fabric_clk to core_clk
# data paths stay timed for hold while shifting, so the short fabric_clk tree
# is delayed at its root to the core_clk mean
set clock_followers {fabric_clk hclk core_clk}
set clock_follow_buffer BUFx2_ASAP7_75t_L
set clock_follow_max_buffers 32

