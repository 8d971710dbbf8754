# Stage 4: global and detailed routing, then timing on extracted wires

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/[stage_env BLOCK]/clock.tcl
if {[file exists $flow_dir/[stage_env BLOCK]/route.tcl]} {
  source $flow_dir/[stage_env BLOCK]/route.tcl
}
source $flow_dir/lib/power_grid.tcl
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/clock_balance.tcl

read_physical_views
read_both_corners
read_db [stage_env BUILD]/3_cts.odb

# The SDC's reference register is picked with the wires estimated
source [stage_env PLATFORM_DIR]/setRC.tcl
set_wire_rc -clock -layer $clock_net_layer
estimate_parasitics -placement
set ::clock_tree_built 1
proc read_functional_sdc {} {
  read_sdc [stage_env SDC_FUNC]
  set_propagated_clock [all_clocks]
  constrain_ports_per_corner
  unset_case_analysis [get_ports scan_en]
  set_max_transition $::output_max_transition [all_outputs]
  set_max_fanout $::max_fanout [current_design]
}
read_functional_sdc

set_dont_use [stage_env DONT_USE_CELLS]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} [setting route_layer_adjustments {}] {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, which stops on overflow
global_route -congestion_report_file [stage_env BUILD]/4_route_congestion.rpt -verbose
report_elapsed global_route $stage_start

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# setup in the functional mode, hold with the shift paths
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_hold [setting route_hold_margin $hold_margin]
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file [stage_env BUILD]/4_route_congestion.rpt
report_elapsed global_route_repair $stage_start

# Detailed route keeps off M1 but for pin access. Wire on M1 beside a cell's
# V0 broke the deck's V0 width rule (V0.M1.AUX.3), which the router does not check.
detailed_route \
  -output_drc [stage_env BUILD]/4_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set ::markers -1
run_hook route_end
if {$::markers < 0} {
  set report [stage_env BUILD]/4_route_drc.rpt
  set ::markers 0
  if {[file exists $report]} {
    set stream [open $report]
    set ::markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
}
set markers $::markers
puts "router: $markers markers left"
report_elapsed detailed_route $stage_start

# signal wire
set wire 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}
puts [format "wire length: %.0f um" [to_um $wire]]

# The database is saved before extraction, which drops the router's patches
save_stage 4_route

extract_parasitics -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules -for_timing
read_functional_sdc
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set partition_masters [setting clock_partition_masters {}]
if {[llength $partition_masters] > 0} {
  report_partition_clocks $partition_masters $partition_clock $partition_clock_port
  report_hop_slacks [setting partition_hops {}]
}
report_elapsed 4_route $stage_start
