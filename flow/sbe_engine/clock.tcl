# Clock tree settings of the top, read by the clock tree stage

set clock_net_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40

# The tiles' clk pins are sinks with an insertion delay of their own, which the
# tile's timing views give. The tree must reach them that much ahead of the
# strip's flops, so it is built only once those views are read.
set clock_partition_masters {sbe_tile}
set clock_detached_masters {}
