# Routing and finish settings of the top

# The strip and channel rows are filled like the tile's, decaps first
set fill_cells {}
foreach vt {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# The tiles come with their own GDS, merged into the stream. The fakeram
# macros inside them ship none and stay black boxes.
set gds_allow_empty {fakeram.*}
