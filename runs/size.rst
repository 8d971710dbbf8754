First synthesis and the oscillator count
========================================

Run synth-1 synthesized both levels at the slow corner with LVT and SLVT
cells, the tile on its own (fb5a6f6) and the top with the tile as a black box
(9cf247e).

========================  ===========  ==========
figure                    sbe_tile     sbe_engine
========================  ===========  ==========
cells                     8,800        7,652
planned cells             23,000       12,000
registers                 2,000        2,945
clock gates               24           25
SLVT share                13.2%        0.6%
estimated slack           +1.4 ps      +3.8 ps
standard cell area        1,342 um2    1,310 um2
========================  ===========  ==========

The tile came out at 38% of its planned size and the top at 64%. The
oscillator count per tile may lie between 48 and 64, and the count nearest to
the estimates is the largest, so it stays at 64. Nothing was added to reach a
size. The whole engine is about 8 x 8,800 + 7,700 = 78,000 cells against the
planned 196,000, and the floorplans are sized from the counted area, not from
the plan.

The locked limits give the tile 46,000 planned cells and the top 24,000. The
size check only bounds the netlist from above (1.5 times), so both levels pass
it, but neither figure matches the estimates of the specification (23,000 and
12,000).

Routed size
-----------

``make check-targets`` counts the routed databases of both levels. On the
layouts rebuilt from f759c85 (the same tile as signoff-2, 11,997 cells):

==========================  ==========  ==========  ================
figure                      sbe_tile    sbe_engine  block (8 tiles
                                        (top only)  and the top)
==========================  ==========  ==========  ================
logic cells                 11,997      20,879      116,855
tap cells                   1,925       1,742       17,142
fill and decap cells        33,491      67,606      n/a
SRAM macros                 9           0           72
estimate                    23,000      12,000      about 196,000
==========================  ==========  ==========  ================

Logic cells are every placed standard cell but taps, fill and decap, so they
include the clock tree, the scan flops and the repair buffers. The routed
block holds 60% of the estimated cell count, with exactly the 72 macros of
the requirements. The decision above stands: 64 oscillators a tile, the
largest count allowed, and nothing added to reach a size. The check fails if
the block has other than eight tiles and 72 macros, or if the tile's count is
missing (both seen with bad inputs: a tile count of 8 macros gave
``MISS routed block: ... 64 SRAM macros``).
