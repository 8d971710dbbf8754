# Core clock period in ps: the one setting of both levels and both modes, which
# synthesis, the layout flow, the hand-off SDC and the tile's port budgets take.
# 909 ps is the 1.1 GHz speed grade; a layout that meets it meets the 1.0 GHz
# target too. A timing run of the same layout at another grade sets
# CORE_PERIOD_PS in its environment (make grade-timing, 1000 for 1.0 GHz). The
# bench clock in design.json and designs/sbe_tile.json is the same period, which
# sign-off holds the power workload to.
set core_period 909
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
