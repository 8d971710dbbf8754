# Stage 5: fill, final checks and the GDS

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl
if {[file exists $flow_dir/[stage_env BLOCK]/route.tcl]} {
  source $flow_dir/[stage_env BLOCK]/route.tcl
}
source $flow_dir/lib/power_grid.tcl

read_physical_views
read_db [stage_env BUILD]/4_trim.odb

# fill
filler_placement [setting fill_cells {}]
connect_supplies
check_placement -verbose
check_supply_grid

# Rows are full when the cells, fill and taps cover their whole area
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [to_um [$box dx]] * [to_um [$box dy]]}]
}
lassign [area_summary] cells taps macros
puts [format "fill: rows %.1f um2, cells and fill %.1f um2, taps %.1f um2, %.1f um2 left open" \
  $row_area $cells $taps [expr {$row_area - $cells - $taps}]]
if {$row_area - $cells - $taps > 0.01} {
  error "the rows are not filled"
}

# final checks
set report [stage_env BUILD]/5_finish_drc.rpt
file delete $report
detailed_route -check_only -output_drc $report
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "router: $markers markers after fill"
set ::faults 0
run_hook finish_checks
set faults $::faults
puts "wiring: $faults faults"
if {$markers > 0 || $faults > 0} {
  error "the finished layout has $markers router markers and $faults wiring faults"
}

save_stage 5_finish

report_elapsed 5_finish $stage_start
