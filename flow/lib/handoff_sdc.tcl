# Standalone SDC of one mode and corner of a routed block, for integration

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/util.tcl

# The finished layout with the parasitics of one corner, as sign-off times it.
# The mean clock arrival, and so the register that the port budgets count from,
# differs between the corners.
set mode [stage_env HANDOFF_MODE]
set corner [stage_env HANDOFF_CORNER]
read_physical_views
foreach lib [stage_env HANDOFF_LIBS] {
  read_liberty $lib
}
read_def [stage_env BUILD]/[stage_env FINAL_STAGE].def
read_spef [stage_env HANDOFF_SPEF]

# The sign-off SDC places the port budgets at the mean clock arrival of the
# registers, macros left out. Read on the routed tree, its delays name a
# register clock pin of the block as reference, so the written file needs
# nothing sourced.
set ::clock_tree_built 1
read_sdc [stage_env HANDOFF_SOURCE]
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]

# Mean insertion delay of each clock, which the budgets count from
foreach clock [all_clocks] {
  puts [format "hand-off sdc: %s mean arrival %.1f ps, %s corner" \
    [get_name $clock] [mean_clock_arrival [get_name $clock]] $corner]
}

set out [stage_env HANDOFF_SDC]
write_sdc -no_timestamp -digits 4 $out.raw
set stream [open $out.raw]
set text [read $stream]
close $stream
file delete $out.raw

set stream [open $out w]
puts $stream [format "# %s, %s mode, %s corner, from the finished layout with the port budgets at the routed tree's mean arrival" \
  [stage_env BLOCK] $mode $corner]
# The fakeram views are in ns and pF, and a timer takes its units from the first
# library it reads, so the file states its own.
puts $stream "set_units -time ps -capacitance fF"
puts -nonewline $stream $text
close $stream

# The slacks that the file must give again on its own
set stream [open [stage_env HANDOFF_REFERENCE] w]
puts $stream [format "setup %.3f" $setup]
puts $stream [format "hold %.3f" $hold]
close $stream

set delays [regexp -all -line {^set_(input|output)_delay } $text]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts [format "hand-off sdc: %s, %d port delays against %d reference pins, setup %.1f ps, hold %.1f ps" \
  $out $delays [llength $references] $setup $hold]
