# Worst slacks of one corner in a fresh timing session

foreach lib [concat $::env(CORNER_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The sign-off SDC finds the port budgets on the routed tree, which the hand-off
# SDC already holds
if {$::env(ROUTED_SDC)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(ROUTED_SDC)} {
  set_propagated_clock [all_clocks]
}

puts [format "handoff timing: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
