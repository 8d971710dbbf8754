# Top ECO settings, applied to the routed database with extracted wires

# Sign-off extracts the wires again and picks its own reference register for
# the port budgets, which read the top's input paths up to 5 ps worse than the
# flow does at 909 ps, so the repair keeps more slack in hand for setup
set eco_setup_margin 20

# The top's input paths fit between fast-corner hold and slow-corner setup with
# little to spare at 909 ps. The hand-off SDC's shift mode reads the stream
# inputs' hold up to 16 ps worse than the flow does, and the flat check holds
# the layout to it, so the hold margin is as large as setup allows
set eco_hold_margin 16


# The top repairs most of its hold on extracted wires, here, after the round's
# setup repair. Hold cells on the stream inputs, which sit between fast-corner
# hold and slow-corner setup, then cost setup that a second round gives back:
# it takes out the hold cells that setup misses can spare and repairs setup
# again with the hold cells in place
set eco_rounds 2
