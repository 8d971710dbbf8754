# Stage 2: global placement, scan stitching, repair and detailed placement

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/scan.tcl

read_physical_views
read_slow_corner
read_db [stage_env BUILD]/1_floorplan.odb
read_sdc [stage_env SDC_FUNC]

# scan_en stays free here, so that repair buffers it and the shift paths are timed
unset_case_analysis [get_ports scan_en]

source [stage_env PLATFORM_DIR]/setRC.tcl
set_dont_use [stage_env DONT_USE_CELLS]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# global placement
global_placement -timing_driven -skip_io -density $place_density
report_elapsed global_placement $stage_start

# scan chains by location
stitch_scan_chains $scan_chain_count [setting scan_first_chain 0] [setting scan_end_exclude_regexp ""]

# every endpoint constrained in the functional mode, once the chains are stitched
set_case_analysis 0 [get_ports scan_en]
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "the constraints leave endpoints unconstrained or clocks undefined"
}
unset_case_analysis [get_ports scan_en]

# Fanout is capped in this stage so that repair builds a buffer tree for scan_en
# and the other wide nets.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
connect_supplies
report_elapsed repair_design $stage_start

# legal placement
detailed_placement

# Placement blockages hold the placer and the design rule repair off rows that
# are kept for timing repeaters. A level whose paths are mostly top wires, such
# as one with hardened partitions, repairs setup here, since those wires are
# known once it is placed.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
if {[setting place_repair_setup 0]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  repair_design
  report_elapsed repair_timing $stage_start
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_supply_grid

# slow corner with placement parasitics
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_utilization

set partition_power [setting partition_power_w ""]
if {$partition_power ne ""} {
  report_supply_drop $partition_power
}

save_stage 2_place

# Congestion estimate for judging the placement; the routes are not kept
global_route -allow_congestion -verbose -congestion_report_file [stage_env BUILD]/2_place_congestion.rpt
report_elapsed 2_place $stage_start
