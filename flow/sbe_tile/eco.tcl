# Tile ECO settings, applied to the routed database

set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_nets {}
