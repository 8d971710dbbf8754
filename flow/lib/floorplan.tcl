# Stage 1: outline, macros, taps, power grid, pins and scan flops

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/scan.tcl

read_physical_views
read_slow_corner
read_verilog [stage_env NETLIST]
link_design $design_top
set_dont_use [stage_env DONT_USE_CELLS]

# outline and macros of the block
source $flow_dir/[stage_env BLOCK]/floorplan.tcl
make_outline
source [stage_env PLATFORM_DIR]/openRoad/make_tracks.tcl
place_block_macros

# rows around macros and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

[setting power_grid_builder build_power_grid]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
place_block_pins

swap_scan_flops $scan_exclude_regexp

report_utilization
save_stage 1_floorplan
report_elapsed 1_floorplan $stage_start
