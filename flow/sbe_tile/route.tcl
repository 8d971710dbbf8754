# Routing and finish settings of the tile

# Every row is filled, the decaps first, with the fill of each threshold
# beside its own cells. The macros ship no GDS and stay black boxes in the
# stream.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set gds_allow_empty {fakeram.*}
