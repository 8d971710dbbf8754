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
set hold_margin 10
