# Tile ECO settings, applied to the routed database with extracted wires

# Sign-off extracts the wires again, so the repair keeps some slack in hand
set eco_setup_margin 10
set eco_hold_margin 10
