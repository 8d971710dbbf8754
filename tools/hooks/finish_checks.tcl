# On the finished layout: the router's trace of every net for opens, shorts and dangling wires
set faults [check_wiring]
