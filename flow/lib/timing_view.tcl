# Timing view of a placed or routed block for the level above, one corner a session

set stage_start [clock seconds]
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl
source $flow_dir/[stage_env BLOCK]/setup.tcl

# Only this corner is loaded. With several, every view would take the slow
# clock-to-output, which hides hold misses at the level above.
set corner [stage_env VIEW_CORNER]
read_physical_views
foreach lib [concat [stage_env VIEW_LIBS] [stage_env MACRO_LIBS]] {
  read_liberty $lib
}
set stage [stage_env VIEW_STAGE]
read_db [stage_env BUILD]/$stage.odb

# A routed block has its clock tree, so its arcs carry the insertion delay and
# its port budgets count from the mean arrival. Before that the clock is ideal
# and the wires are estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# This SDC has no port driving cells, because the model would count them into
# every arc. The level above puts its own drivers on the pins.
read_sdc [stage_env VIEW_SDC]
if {$routed} {
  set_propagated_clock [all_clocks]
}
source [stage_env PLATFORM_DIR]/setRC.tcl

if {$routed} {
  extract_parasitics -for_timing -ext_model_file [stage_env PLATFORM_DIR]/rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set view [stage_env VIEW_FILE]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view

# Arcs by kind, read back from the written view
set stream [open $view]
set text [read $stream]
close $stream
set kinds [dict create]
foreach {match kind} [regexp -all -inline {timing_type\s*:\s*"?(\w+)"?\s*;} $text] {
  dict incr kinds $kind
}
set pins [llength [regexp -all -inline {\n\s*pin\s*\(} $text]]
set summary [lmap {kind count} [dict get $kinds] {format "%s %d" $kind $count}]
puts [format "timing view: %s, %s corner from %s with %s wires, %d pins, %s" \
  $view $corner $stage $wires $pins [join $summary {, }]]
report_elapsed timing_view_$corner $stage_start
