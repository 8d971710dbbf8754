# Stage 4t: hold buffers of the hold plan taken out of the repaired layout, and
# the nets that they joined routed again. Nothing else changes.

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
source $flow_dir/lib/power_grid.tcl

read_physical_views
read_slow_corner
read_db [stage_env BUILD]/4_eco.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set ::trimmed_nets {}
global_route -start_incremental
take_planned_hold_buffers [stage_env BUILD]/4_eco.holdplan
set block [ord::get_db_block]
set rerouted 0
foreach name [lsort -unique $::trimmed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "trim: $rerouted nets routed again"
global_route -end_incremental
detailed_route \
  -output_drc [stage_env BUILD]/4_trim_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -verbose 1
set ::markers -1
run_hook route_end
if {$::markers < 0} {
  set ::markers 0
  if {[file exists [stage_env BUILD]/4_trim_drc.rpt]} {
    set stream [open [stage_env BUILD]/4_trim_drc.rpt]
    set ::markers [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
}
puts "router: $::markers markers left"

save_stage 4_trim
report_elapsed 4_trim $stage_start
