# Worst slacks of one corner in a fresh timing session

foreach lib [concat $::env(CORNER_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

puts [format "handoff timing: setup %.3f hold %.3f" [worst_slack -max] [worst_slack -min]]
