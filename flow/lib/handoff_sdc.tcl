# Standalone SDC of one mode and corner of a routed block, for integration

# The final netlist and parasitics of the finished layout, one corner a session as
# sign-off times it. The mean clock arrival, and so the register that the port
# budgets count from, differs between the corners.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The sign-off SDC places the port budgets at the mean clock arrival. Read on the
# routed tree, its delays name a register clock pin of the block as reference, so
# the written file needs nothing sourced.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE)
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]

set out $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 4 $out.raw
set stream [open $out.raw]
set text [read $stream]
close $stream
file delete $out.raw

set stream [open $out w]
puts $stream [format "# %s, %s mode, %s corner, from the finished layout with the port budgets at the routed tree's mean arrival" \
  $::env(HANDOFF_DESIGN) $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)]
puts -nonewline $stream $text
close $stream

set delays [regexp -all -line {^set_(input|output)_delay } $text]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts [format "hand-off sdc: %s, %d port delays against %d reference pins, setup %.1f ps, hold %.1f ps" \
  $out $delays [llength $references] $setup $hold]
