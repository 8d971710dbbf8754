# Top ECO settings, applied to the routed database. Nothing is patched yet: the
# list of nets stays empty until the routed top shows what needs it.

set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_nets {}
