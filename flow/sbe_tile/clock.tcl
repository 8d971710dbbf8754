# Clock tree settings of the tile, read by the clock tree stage

set clock_net_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# The macros' clock pins leave the tree while it is built and join the register
# tree afterwards. Left on it, the builder gives them a macro tree of their own
# that runs well ahead of the flops and costs hold buffers.
set clock_detached_masters {fakeram_256x64 fakeram7_64x28}

# Aim at the slow corner, which leaves the typical clock slew well under 60 ps
set clock_max_slew 60

# Port buffers and repair after the tree. Sign-off wants a buffer at every
# port that switches, and the top reads the output slew from the tile's view.
set port_buffer BUFx2_ASAP7_75t_L
set output_max_transition 320
set setup_margin 10

# Hold margins before the ECO, from how far each stage's wires read a hold
# path's slack from the extracted layout (doc/floorplan.rst, hold margins):
# the ECO's margin less the 90th percentile of that error. The repair pads
# only ends that miss them; the ECO repairs the rest on extracted wires.
set hold_margin 8
set route_hold_margin 7

# The macros' leaf buffers hang on the net one level above the nearest
# register leaf's parent, which clocks them ahead of the registers that write
# them (runs/hold-causes.rst, macro inputs)
set clock_macro_levels_up 1
