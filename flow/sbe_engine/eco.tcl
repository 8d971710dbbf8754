# Top ECO settings, applied to the routed database with extracted wires

# Sign-off extracts the wires again and picks its own reference register for
# the port budgets, so the repair keeps some slack in hand
set eco_setup_margin 10
set eco_hold_margin 10
